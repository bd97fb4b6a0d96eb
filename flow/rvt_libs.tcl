# ==============================================================================
#  rvt_libs.tcl : the RVT views of every kit cell class
# ==============================================================================
# The ECO stage (flow/eco.tcl) swaps cells for their RVT twins, while
# load_libs (flow/load.tcl) reads RVT only for the port driver. A session
# that times a database after the ECO calls load_rvt_libs after load_libs,
# or its RVT cells have no timing: on run close-3's final database
# check_views found no arcs at two ports, and the report stage read setup
# +4.6 ps where sign-off read -9.3 ps (record close-3). flow/eco.tcl reads
# the same files with a loop of its own, left until that stage's next
# change, since a change to it repeats the ECO and the final database.
proc load_rvt_libs {corners} {
    global platform
    set dir $platform/lib/NLDM
    foreach corner $corners {
        set upper [string toupper $corner]
        foreach lib [list asap7sc7p5t_AO_RVT_${upper}_nldm_211120.lib.gz \
                         asap7sc7p5t_OA_RVT_${upper}_nldm_211120.lib.gz \
                         asap7sc7p5t_SIMPLE_RVT_${upper}_nldm_211120.lib.gz \
                         asap7sc7p5t_SEQ_RVT_${upper}_nldm_220123.lib] {
            read_liberty -corner $corner $dir/$lib
        }
    }
}
