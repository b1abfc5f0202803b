# Scan replacement

set stage scan
source flow/lib.tcl
open_stage floorplan
set block [ord::get_db_block]

# Registers clocked straight from clk_test belong to the TAP, which stays off the
# chains. Trace each register's clock back through buffers and clock gates.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}
set tie_low_master [[ord::get_db] findMaster [lindex $tie_low 0]]

proc clock_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_mux2* $master]} {
            return mux
        }
        if {[string match sg13g2_inv* $master]} {
            return inverted
        }
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set replaced 0
set skipped(tap) 0
set skipped(other) 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists scan_cell($master)]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source eq "clk_test"} {
        incr skipped(tap)
        continue
    }
    if {$source ni {mux clk_core}} {
        incr skipped(other)
        progress "left [$inst getName] unscanned: its clock comes from '$source'"
        continue
    }

    # swap the master in place, keeping the name and connections
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set name [$inst getName]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_cell($master)] $name]
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr replaced
}
progress "replaced $replaced registers, $skipped(tap) TAP registers and $skipped(other) others left unscanned"

save_stage scan
