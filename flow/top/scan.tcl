# Top scan flop replacement

source [file dirname [info script]]/open.tcl

# Read the netlist
read_top_lefs
read_top_corners SS
read_verilog $build_dir/1_synth.v
link_design cae_top
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan: port scan_en drives nothing"
}

# Swap every flop for its scan twin
# Each DFFHQNxN is rebuilt as SDFHxN under the same name, as in the tile.
# SE goes to scan_en now, and SI is joined when the chains are stitched.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp $flop_pattern $master_name -> drive vt]} {
        if {[string match DFF* $master_name]} {
            lappend kept "[$inst getName] ($master_name)"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops replaced by scan flops"

# Only the reset synchronizers stay off the chains
foreach entry $kept {
    puts "scan: not on a chain: $entry"
}
set unexpected [lsearch -all -inline -not $kept *DFFASRHQN*]
if {[llength $unexpected]} {
    error "scan: [llength $unexpected] flops have no scan twin"
}

report_stage 1_scan
save_stage 1_scan
