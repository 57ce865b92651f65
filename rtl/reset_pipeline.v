// Pipeline of a synchronized reset, with one copy of the last stage for each load group
module reset_pipeline #(
  parameter COPIES = 1
) (
  input  wire              clk,
  input  wire              reset_in_n,
  output wire [COPIES-1:0] reset_out_n
);

  reg shared_n;

  always @(posedge clk) begin
    shared_n <= reset_in_n;
  end

  // The copies are kept, because flat synthesis would otherwise merge the
  // equal registers back into one driver of every reset load.
  genvar copy;
  generate
    for (copy = 0; copy < COPIES; copy = copy + 1) begin : copies
      reg copy_n;

      (* keep *)
      always @(posedge clk) begin
        copy_n <= shared_n;
      end

      assign reset_out_n[copy] = copy_n;
    end
  endgenerate

endmodule
