# ASAP7 PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# The first threshold gives the flops, clock gates, clock buffers, taps and ties. A
# level may take the scan flops of another threshold (scan_twin_map). The sequential
# library of every threshold is read, so that the timer knows them all.
set vt_list {R L SL}
set vt_first [lindex $vt_list 0]

# LIBERTY BY CORNER
proc kit_libs {corner} {
    global lib_dir vt_list vt_first
    set files {}
    foreach vt $vt_list {
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    }
    foreach vt $vt_list {
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    return $files
}

# The register file has a typical view only, which stands in at every corner.
set macro_libs [list $lib_dir/fakeregfile_64x64.lib]
set macro_lefs [list $lef_dir/fakeregfile_64x64.lef]
set macro_master fakeregfile_64x64

# LEF
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vt_list { string cat $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }]

# CELLS
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_$vt_first
set tap_reach 30                        ;# largest distance from a tap at sign-off
set tie_high [list TIEHIx1_ASAP7_75t_$vt_first H]
set tie_low [list TIELOx1_ASAP7_75t_$vt_first L]
set clock_gate_master ICGx1_ASAP7_75t_$vt_first
set macro_gate_master ICGx8DC_ASAP7_75t_$vt_first   ;# register file clock pins alone
set port_driver BUFx4_ASAP7_75t_$vt_first
set port_buffer BUFx2_ASAP7_75t_$vt_first

# Plain flops of every threshold and their scan twins at threshold VT. DFFHQx4 has Q
# only and no twin.
proc scan_twin_map {vt} {
    global vt_list
    set twins [dict create]
    foreach from $vt_list {
        foreach {plain scan} {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3} {
            dict set twins ${plain}_ASAP7_75t_$from ${scan}_ASAP7_75t_$vt
        }
    }
    return $twins
}
set flops_without_twin {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# Thin and fractional cells crowd the pins, as in the platform's own list.
set layout_dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*} $flops_without_twin]
