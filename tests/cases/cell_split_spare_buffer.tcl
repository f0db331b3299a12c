# Deliberate test fault: a buffer under a name that no tool gives, so that the cell split must fail on it.
read_db $::env(SPLIT_DB)
set block [ord::get_db_block]
odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] spare_buffer_0
source scripts/cell_split.tcl
