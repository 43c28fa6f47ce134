# Pictures of the spare trial, one around each cluster used, with the spare
# gates and the nets they now drive or load highlighted

source flow/settings.tcl
foreach lef [concat $tech_lef $cell_lef $macro_lefs] { read_lef $lef }
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set margin [expr {12 * $dbu}]

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Nets/*" visible false

# Changes from the stage's record
set file [open $::env(TRIAL_CHANGES)]
set changes [regexp -all -inline -line {^change cluster (\S+) spares (\S+) net (\S+) .* new_net (\S+)$} [read $file]]
close $file
if {![llength $changes]} { error "picture: no change in $::env(TRIAL_CHANGES)" }

# Spares in group 0, nets in group 1, and the area that holds all their pins
foreach {line cluster spares net new_net} $changes {
    gui::clear_highlights -1
    set insts {}
    set nets [list [$block findNet $net]]
    foreach name [split $spares ,] {
        set inst [$block findInst $name]
        gui::highlight_inst $name 0
        lappend insts $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { lappend nets [$iterm getNet] }
        }
    }
    foreach net_object $nets {
        gui::highlight_net [$net_object getName] 1
        foreach iterm [$net_object getITerms] { lappend insts [$iterm getInst] }
    }
    set boxes [lmap inst $insts { $inst getBBox }]
    set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $margin}]
    set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $margin}]
    set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $margin}]
    set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $margin}]
    set area [lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $dbu} }]
    save_image -area $area -width 800 $::env(LAYOUT_PNG)-$cluster.png
}
