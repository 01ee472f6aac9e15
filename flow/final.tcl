source flow/load.tcl
read_db $::env(FINAL_DB)

# FINAL VIEWS
# The DEF is written from the database as routed, before any extraction.
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $filler_cells $layout_dir/final.v
