# Top session setup

source [file dirname [info script]]/../common/open.tcl

# Keep to four threads
set_thread_count 4

set sram_lef $platform_dir/lef/fakeram_256x128.lef
set sram_lib $platform_lib_dir/fakeram_256x128.lib

# Legalizing reach in sites and rows
# Hold repair puts some 14,000 buffers into the spine, and the default reach
# of 500 sites and 100 rows left 39 command queue registers unplaced
# (DPL-0036), so later legalizations may move a cell up to 108 um along the
# spine and across its whole height.
set legalize_reach {2000 200}

# Read the layout views of the cells and macros
proc read_top_lefs {} {
    global sram_lef
    read_platform_lefs
    read_lef $sram_lef
    read_lef $::env(TILE_LEF)
}

# Read the cell, SRAM and tile timing views
# The SRAM has one typical view, which serves every corner under the derate
# that the SDC puts on it.
proc read_top_corners {corners} {
    global sram_lib
    read_corners $corners
    foreach corner $corners {
        read_liberty -corner $corner $sram_lib
        read_liberty -corner $corner $::env(TILE_LIB_$corner)
    }
}

proc open_top_stage {name corners} {
    global build_dir place_dont_use
    puts "open: $name.odb with corners $corners"
    read_db $build_dir/$name.odb
    read_top_corners $corners
    set_dont_use $place_dont_use
    set_parasitic_estimates
    # The platform gives M8 and M9 no resistance, which stops the power grid
    # analysis. These are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    read_flow_constraints
}

# The tiles in order of their tied tile_id
proc numbered_tiles {} {
    set tiles {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "cae_tile"} continue
        set number 0
        for {set bit 0} {$bit < 4} {incr bit} {
            set driver [[[$inst findITerm "tile_id\[$bit\]"] getNet] getFirstOutput]
            if {$driver ne "NULL" && [string match TIEHI* [[[$driver getInst] getMaster] getName]]} {
                set number [expr {$number | (1 << $bit)}]
            }
        }
        if {[dict exists $tiles $number]} {
            error "two tiles have tile_id $number"
        }
        dict set tiles $number $inst
    }
    if {[dict size $tiles] != 16} {
        error "found [dict size $tiles] tiles, expected 16"
    }
    set ordered {}
    for {set number 0} {$number < 16} {incr number} {
        lappend ordered [dict get $tiles $number]
    }
    return $ordered
}

