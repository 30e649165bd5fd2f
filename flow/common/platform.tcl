# ASAP7 platform

# Kit folders
if {[info exists ::env(FLOW_HOME)]} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
    set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Cell name suffix of each Vt
set vt_suffix {LVT L RVT R SLVT SL}

# Cell Liberty by corner and Vt
foreach {corner tag} {slow SS fast FF typical TT} {
    foreach vt {LVT RVT SLVT} {
        dict set cell_liberty $corner $vt [list \
            $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
        dict set flop_liberty $corner $vt $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
}

# Operating points
set corner_voltage {slow 0.63 fast 0.77 typical 0.70}
set corner_temperature {slow 100 fast 0 typical 25}

# Cell LEF by Vt
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
foreach {vt tag} $vt_suffix {
    dict set cell_lef $vt $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Memories
# The memories have one typical view, which is read at every corner.
set macros {fakeram_256x128 fakeram7_256x256}
foreach macro $macros {
    dict set macro_lef $macro $lef_dir/$macro.lef
    dict set macro_liberty $macro $lib_dir/$macro.lib
}

# Kit scripts
set platform_rc $platform_dir/setRC.tcl
set platform_tracks $platform_dir/openRoad/make_tracks.tcl
set platform_taps $platform_dir/openRoad/tapcell.tcl

# Site and supplies
set site asap7sc7p5t
set power_net VDD
set ground_net VSS
