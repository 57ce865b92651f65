# The lockup latch of chain 7 renamed, so the chain holds a latch that is no lockup latch
set block [ord::get_db_block]
[$block findInst scan_lockup_7_1] rename scan_hold_7_1
