# Libraries of one corner

proc read_corner_libraries {corner} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    foreach vt {RVT LVT SLVT} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        foreach group {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner].lib.gz
        }
    }

    # The SRAMs have one typical view, which serves every corner
    read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
}
