# Picture of a layout from its DEF

source flow/settings.tcl
foreach lef [concat $tech_lef $cell_lef $macro_lefs] { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# Cells, SRAMs and pins; the routed block also with its wires and grid
set wires [expr {[info exists ::env(LAYOUT_WIRES)] && $::env(LAYOUT_WIRES)}]
gui::set_display_controls "Layers/*" visible $wires
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Nets/*" visible $wires

# Cells that an ECO added, from its records, highlighted
if {[info exists ::env(LAYOUT_MARK)]} {
    foreach record $::env(LAYOUT_MARK) {
        set file [open $record]
        foreach line [split [read $file] \n] {
            set words [split $line " "]
            if {[lindex $words 0] eq "added"} { gui::highlight_inst [lindex $words 1] 0 }
        }
        close $file
    }
}

# Spare cells, highlighted
if {[info exists ::env(LAYOUT_SPARES)] && $::env(LAYOUT_SPARES)} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${spare_prefix}_* [$inst getName]]} { gui::highlight_inst [$inst getName] 0 }
    }
}

# The whole die, given as an area, since an offscreen window has no size yet
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
set width 1200
if {[info exists ::env(LAYOUT_WIDTH)]} {
    set width $::env(LAYOUT_WIDTH)
}
save_image -area $area -width $width $::env(LAYOUT_PNG)
