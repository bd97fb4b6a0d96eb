# ============================================================================
# gerenuk_cpe.toml : sign-off configuration of the flat block
# ============================================================================

include = "signoff/gerenuk_cpe.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Faults that the project's own checks must catch
# ----------------------------------------------------------------------------

[[fault]]
patch   = "tests/faults/lmap_ready_unreset.patch"
command = "python3 scripts/reset_xcheck.py"
says    = "XCHECK FAIL"

[[fault]]
patch = "tests/faults/quad_after_binary.patch"
fails = "bench"
