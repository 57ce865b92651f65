# Parasitics of the final database for the hand-off views
set database $::env(DATABASE)
set spef $::env(SPEF)

if { ![file exists $database] } {
  puts "extract: no database $database"
  exit 1
}
read_db $database

# cut resistances
# The flow leaves the platform's values (setRC.tcl) in the database up to V8
# and none on V9. We set every cut here, V9 as V8, in ohms, as the timing
# sign-off's extraction does, so the SPEF does not rest on what a stage left.
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}

# The platform ships one rule set (rcx_patterns.rules, a single corner), so
# this one extraction stands for SS, TT and FF alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $spef
