# Pin order of a layout for the integrator: edge, position along it, layer and direction
read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]

set rows {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set gaps [list [list south $y] [list north [expr {$height - $y}]] \
                [list west $x] [list east [expr {$width - $x}]]]
            set edge [lindex [lsort -integer -index 1 $gaps] 0 0]
            set along [expr {$edge in {south north} ? $x : $y}]
            lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
                [[$box getTechLayer] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
}

# South and north run west to east, west and east run south to north
set file [open $::env(PIN_ORDER) w]
puts $file "edge,order,pin,direction,layer,x_um,y_um"
foreach edge {south north west east} {
    set order 0
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row edge along name direction layer x y
        puts $file [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge $order $name $direction $layer $x $y]
        incr order
    }
}
close $file
puts "pin order: [llength $rows] pins in $::env(PIN_ORDER)"
