# Layout settings of the RTU, by stage

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# design and files
set design rtu
set netlist [setting_from_env NETLIST build/synth/rtu.v]
set sdc_file [setting_from_env SDC constraints/rtu_func.sdc]
set layout_dir [setting_from_env LAYOUT_DIR build/layout]
set thread_count [setting_from_env THREADS 8]

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_masters {fakeram_256x64 fakeram7_64x256}
set macro_lefs [lmap master $macro_masters { file join $platform_dir lef $master.lef }]
set rc_script $platform_dir/setRC.tcl
set site asap7sc7p5t
set site_width 0.054

# corners
set corner_libs(ss) [concat \
    [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_LVT_SS_nldm_*.lib.gz] \
    [list $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]]
set corner_libs(ff) [concat \
    [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_LVT_FF_nldm_*.lib.gz] \
    [list $lib_dir/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib]]
set macro_libs [lmap master $macro_masters { file join $lib_dir $master.lib }]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# outline
set target_utilization 0.45
set aspect_ratio 1.2
set die_width_base 0.032
set die_width_step 0.192
set core_margin 2.16
set row_block 2.16
set macro_grid_x 0.432

# The outline was frozen with the RTL of release 1.2: n = 1404, a die of 269.600 x 224.640 um.
set frozen_width_steps 1404

# M4 tracks, which the macro pins and the side pins use
set m4_track_offset 0.012
set m4_track_pitch 0.048

# M7 tracks, every third one kept for the top
set m7_track_offset 0.016
set m7_track_pitch 0.064
set m7_reserved_every 3
set m7_width 0.032

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set forbidden_layers {M8 M9}

# macro plan
# Each entry: group, index, master, name pattern (a regular expression on the flattened name),
# orientation, and the side that the pins face.
set macro_plan {
    node_bank 0 fakeram_256x64  {node_bank\D*0\D.*u_macro$}   MY east
    node_bank 1 fakeram_256x64  {node_bank\D*1\D.*u_macro$}   R0 west
    node_bank 2 fakeram_256x64  {node_bank\D*2\D.*u_macro$}   MY east
    node_bank 3 fakeram_256x64  {node_bank\D*3\D.*u_macro$}   R0 west
    ray_store 0 fakeram7_64x256 {ray_store.*bank\D*0\D.*u_macro$} MY east
    ray_store 1 fakeram7_64x256 {ray_store.*bank\D*1\D.*u_macro$} R0 west
    ray_store 2 fakeram7_64x256 {ray_store.*bank\D*2\D.*u_macro$} MY east
    ray_store 3 fakeram7_64x256 {ray_store.*bank\D*3\D.*u_macro$} R0 west
    stack     0 fakeram_256x64  {stack.*bank\D*0\D.*u_macro$}     R0 west
    stack     1 fakeram_256x64  {stack.*bank\D*1\D.*u_macro$}     R0 west
}
set bank_channel 18.0
set bank_row_gap 4.32
set lane_room 8.0
set macro_halo 1.08
# Free depth in front of a pin edge: five BUFx2 for every input pin, at half density.
set pin_room(fakeram_256x64) 1.3
set pin_room(fakeram7_64x256) 4.2

# pins
set west_pins {clk rst_n disp_valid disp_header* disp_data* disp_ready res_valid res_data* res_ready scan_en scan_in* scan_out*}
set east_pins {leaf_valid leaf_data* leaf_ready hit_valid hit_data* hit_ready}
set middle_pins {clk rst_n}
set pin_corner_keepout 2.16

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set power_net VDD
set ground_net VSS
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 1.8 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 2.7 offset 0.513}
set m7_strap_pitch 2.688
set m6_m7_cut_pitch {0.34 0.08}

# scan
set scan_swap_map {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFHQx4_ASAP7_75t_L  SDFHx4_ASAP7_75t_L
    DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
    DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
    DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
    DFFLQx4_ASAP7_75t_L  SDFLx4_ASAP7_75t_L
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_inverter INVx2_ASAP7_75t_L
set scan_buffer BUFx2_ASAP7_75t_L
set max_chain_length 400
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 40

# placement
set place_density 0.62
