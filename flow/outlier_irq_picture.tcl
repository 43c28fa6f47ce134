# Pictures of the outlier interrupt change, one around each spare cluster
# that it uses, with its spares in use and the nets on their data pins
# highlighted

source flow/settings.tcl
foreach lef [concat $tech_lef $cell_lef $macro_lefs] { read_lef $lef }
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set margin [expr {20 * $dbu}]

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Nets/*" visible false

# Clusters from the spare stage's record, spares in use from the change's list
set file [open $::env(SPARE_CLUSTERS)]
set clusters [regexp -all -inline -line {^cluster (\S+) } [read $file]]
close $file
if {![llength $clusters]} { error "picture: no cluster in $::env(SPARE_CLUSTERS)" }
set file [open $::env(USED_SPARES)]
set used {}
foreach line [split [read $file] \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match "#*" $name]} { lappend used $name }
}
close $file
if {![llength $used]} { error "picture: no spare in use in $::env(USED_SPARES)" }

# Each spare goes to the cluster with the longest name that its own begins with
set members {}
foreach name $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "picture: no instance $name in $::env(LAYOUT_DEF)" }
    set owner ""
    foreach {line cluster} $clusters {
        if {[string match ${spare_prefix}_${cluster}_* $name] && [string length $cluster] > [string length $owner]} {
            set owner $cluster
        }
    }
    if {$owner eq ""} { error "picture: $name lies in no spare cluster" }
    dict lappend members $owner $inst
}

# Spares in group 0, the nets on their data pins in group 1. Clock, scan and
# reset pins are left out, since their nets reach across the block.
dict for {cluster insts} $members {
    gui::clear_highlights -1
    foreach inst $insts {
        gui::highlight_inst [$inst getName] 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[[$iterm getMTerm] getName] in {CLK SCE SCD RESET_B}} continue
            gui::highlight_net [$net getName] 1
        }
    }
    set boxes [lmap inst $insts { $inst getBBox }]
    set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $margin}]
    set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $margin}]
    set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $margin}]
    set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $margin}]
    set area [lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $dbu} }]
    save_image -area $area -width 800 $::env(LAYOUT_PNG)-$cluster.png
    puts "picture: $cluster with [llength $insts] spares in use"
}
