# ======================================================================
# scan_swap.tcl  Swap plain flip-flops for scan flip-flops
# ======================================================================

# The scan flop has two more pins than the plain one, so the database
# cannot swap the master in place: each flop is made again under its own
# name with the scan master, and D, CLK and QN keep their nets.  SE goes
# to scan_en, SI stays open until the chains are stitched.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swap_masters [dict create]
foreach {plain scan} $scan_swap {
    foreach flavor $vt_flavors {
        set plain_master [[ord::get_db] findMaster ${plain}_ASAP7_75t_$flavor]
        set scan_master [[ord::get_db] findMaster ${scan}_ASAP7_75t_$flavor]
        if {$plain_master ne "NULL" && $scan_master ne "NULL"} {
            dict set swap_masters [$plain_master getName] $scan_master
        }
    }
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $swap_masters $master_name]} {
        if {[string match DFF* $master_name] || [string match DHL* $master_name]
            || [string match DLL* $master_name]} {
            lappend left [$inst getName]
        }
        continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [dict get $swap_masters $master_name] $name]
    foreach pin {D CLK QN} {
        if {[dict get $nets $pin] ne "NULL"} {
            [$flop findITerm $pin] connect [dict get $nets $pin]
        }
    }
    [$flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $flop
    }
    incr swapped
}
global_connect

puts "scan swap: $swapped flops swapped"
if {$left ne {}} {
    error "flops without a scan twin: [llength $left], such as [lindex $left 0]"
}
