# ASAP7 platform settings

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set platform_lib_dir $platform_dir/lib/NLDM

# Threshold voltages
# LVT comes first because the flops, tie cells and clock buffers are taken
# from the first flavour. Synthesis maps to LVT and RVT only, and SLVT is left
# to timing repair, which swaps it in on critical paths. Mapped with all three,
# a third of the cells came out SLVT against the limit of 28%.
set vt_tags {L R SL}
set synth_vt_tags {L R}
set vt_names {L LVT R RVT SL SLVT}
set primary_vt [lindex $vt_tags 0]

# Corners
# The kit calls SS "WC" and FF "BC". Setup is signed off at SS, hold at SS and FF.
set corner_conditions {
    SS {voltage 0.63 temperature 100}
    TT {voltage 0.70 temperature 0}
    FF {voltage 0.77 temperature 25}
}

proc corner_libs {corner {tags {}}} {
    global platform_lib_dir vt_tags vt_names
    if {![llength $tags]} {
        set tags $vt_tags
    }
    set files {}
    foreach tag $tags {
        set vt [dict get $vt_names $tag]
        lappend files \
            $platform_lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $platform_lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $platform_lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $platform_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
            $platform_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }
    return $files
}

# Layout views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set cell_gds {}
foreach tag $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
set klayout_tech $platform_dir/KLayout/asap7.lyt
set klayout_layers $platform_dir/KLayout/asap7.lyp
set rcx_rules $platform_dir/rcx_patterns.rules

# Rows and grid
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set manufacturing_grid 0.001

# Special cells
set tap_cell TAPCELL_ASAP7_75t_$primary_vt
set tie_high "TIEHIx1_ASAP7_75t_$primary_vt H"
set tie_low "TIELOx1_ASAP7_75t_$primary_vt L"
set buffer_cell "BUFx2_ASAP7_75t_$primary_vt A Y"
set port_driver BUFx4_ASAP7_75t_R
set port_load_ff 5.0
# Fill with filler cells of every flavour, because the filler must match the
# implant of its neighbours. Decap cells are left out, since placed after
# routing they can break spacing to the wires.
set fill_cells {}
foreach tag $vt_tags {
    lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# Cells kept out of synthesis
# Every flop must have a scan twin (DFFHQNx1 to x3 become SDFHx1 to x3), so
# the flops with Q, the falling-edge flops and the latches are barred.
set dont_use_common {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* DFFLQ* DHLx* DLLx*}
set synth_dont_use [concat $dont_use_common SDF* DFFASRHQN*]

# Cells kept out of repair
# The scan flops stay sizable, and the asynchronous flops belong to the reset
# synchronizers only.
set place_dont_use [concat $dont_use_common DFFASRHQN*]

# Scan twins
set flop_pattern {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$}
set scan_flop_pattern {^SDFHx[1-4]_ASAP7_75t_(L|R|SL)$}

# Routing
set min_signal_layer M2
set min_clock_layer M4
set cts_buffers [list BUFx4_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt BUFx12f_ASAP7_75t_$primary_vt]
set cts_root_buffer BUFx12f_ASAP7_75t_$primary_vt
set hold_buffer BUFx2_ASAP7_75t_$primary_vt
