# Extraction of the routed block, in a session of its own, for the repair
# after routing

source flow/settings.tcl
set_thread_count $threads

foreach lef [concat $tech_lef $cell_lef $macro_lefs] { read_lef $lef }
read_db $out/route.odb
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/route.spef
