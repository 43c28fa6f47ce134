# Synthesis of the flat block with gatesyn

set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

# Libraries at the slow corner, macros last
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }

# Wires from the technology, so that no wire load model is used
read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }

# Cells that placement and scan must not meet: fill, decap, antenna and
# bus-hold cells, the clock gates (instantiated only), tri-states, and scan
# flops, which replace the plain flops after the floorplan.
set_dont_use -quiet $::env(DONT_USE_CELLS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Registers stay as written, so that the three broadcast leg copies and equal
# pipeline registers keep their own flip-flops and their names.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Cells are grouped by module for the count, the logic is still optimised flat
set_keep_hierarchy -all -across

read_rtl -top kpiv {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Instantiated clock gates stay, also one whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/checks.txt
write_netlist -flat -paths $out/kpiv.v
write_register_record -flat $out/registers.tsv
