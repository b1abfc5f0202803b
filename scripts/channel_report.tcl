# Channel and corridor usage after global routing

set stage channels
source flow/lib.tcl
open_stage groute
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# regions: the six channels and the corridor, each with its mouth at the column's east edge
set pairs [ring_pairs]
set regions {}
set index 0
foreach pair $pairs {
    lappend regions [list "channel $index" {*}[channel_box $pair]]
    incr index
}
lassign [channel_box [lindex $pairs 2]] - - column_east -
set corridor_bottom [[lindex [lindex $pairs 2] 1] getBBox]
set corridor_top [[lindex [lindex $pairs 3] 0] getBBox]
lappend regions [list corridor [$corridor_bottom xMin] [$corridor_bottom yMax] [$corridor_bottom xMax] [$corridor_top yMin]]

# nets whose guides cross each mouth, by layer
set guides [open $out_dir/groute.guide]
set net ""
array unset crossing
while {[gets $guides line] >= 0} {
    if {$line eq "(" || $line eq ")"} continue
    if {[llength $line] == 1} {
        set net $line
        continue
    }
    lassign $line x0 y0 x1 y1 layer
    if {!($x0 < $column_east && $x1 > $column_east)} continue
    foreach region $regions {
        lassign $region name - ry0 - ry1
        if {$y0 >= $ry0 && $y1 <= $ry1} {
            set crossing($name,$layer,$net) 1
        }
    }
}
close $guides

# the router's overflowed gcells inside each region
array unset overflow
set text ""
if {[file exists $out_dir/groute_congestion.rpt]} {
    set report [open $out_dir/groute_congestion.rpt]
    set text [read $report]
    close $report
} else {
    puts "channels: the router wrote no congestion report, so no gcell overflowed"
}
foreach {- cap use over x0 y0 x1 y1} [regexp -all -inline {capacity:(\d+) usage:(\d+) overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    set cx [um [expr {($x0 + $x1) / 2}]]
    set cy [um [expr {($y0 + $y1) / 2}]]
    set where "elsewhere"
    foreach region $regions {
        lassign $region name rx0 ry0 rx1 ry1
        if {$cx >= $rx0 && $cx <= $rx1 + [um 40] && $cy >= $ry0 && $cy <= $ry1} {
            set where $name
        }
    }
    if {$cx < $column_east && $where eq "elsewhere"} {
        set where "over the column"
    }
    set overflow($where) [expr {[info exists overflow($where)] ? $overflow($where) + $over : $over}]
}

puts [format "%-16s %8s %8s %8s %8s %8s %10s" region height_um nets Metal3 Metal5 tracks overflow]
foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set height [dbu [expr {$y1 - $y0}]]
    set counts {}
    set total {}
    foreach layer {Metal3 Metal5} {
        set found [array names crossing "$name,$layer,*"]
        lappend counts [llength $found]
        foreach key $found {
            lappend total [lindex [split $key ,] 2]
        }
    }
    set capacity 0
    foreach layer {Metal3 Metal5} {
        set capacity [expr {$capacity + int($height / 0.42 * (1.0 - $route_adjustment($layer)))}]
    }
    set value [expr {[info exists overflow($name)] ? $overflow($name) : 0}]
    puts [format "%-16s %8.1f %8d %8d %8d %8d %10d" $name $height [llength [lsort -unique $total]] {*}$counts $capacity $value]
}
foreach where {"over the column" elsewhere} {
    puts [format "%-16s overflow %d" $where [expr {[info exists overflow($where)] ? $overflow($where) : 0}]]
}
