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
# Port budgets outside the specification's functional ones
# ----------------------------------------------------------------------------
# The scan ports and the shift mode have no budget in the specification. Each
# port is timed against the clock of the registers behind it, with the same
# budgets as in func for the functional ports, and half the 10 ns shift period
# for the scan ports.

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "src_*"
modes = ["shift"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "lmap_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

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
# Hand-off views
# ----------------------------------------------------------------------------
# make views writes them into build/views; the LEF and both Liberty models are
# committed under views/ by make views-update.

[[rebuilt]]
committed = "views/gerenuk_cpe.lef"
built = "build/views/gerenuk_cpe.lef"

[[rebuilt]]
committed = "views/gerenuk_cpe_*.lib"
built = "build/views/gerenuk_cpe_*.lib"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Registers that synthesis moved
# ----------------------------------------------------------------------------
# Synthesis keeps every register of the RTL (flow/synth.tcl), so none is
# listed under [[retimed]]. The three that an earlier synthesis took apart,
# u_prep's pair_top[3] and pair_port[3] (next states equal to bit 2's) and
# last_step[0] (always loads 1, no reset), are kept since wreduce leaves the
# flip-flops alone and every opt runs with -keepdc (record rtl-probe, run
# rtl-13).

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_request", "u_registers.ring_acknowledge", "u_registers.core_active"]
reason = "request and acknowledge of the register handshake and the core state, each through one two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.ring_write", "u_ring.ring_index", "u_ring.data_low", "u_ring.data_high"]
reason = "held stable from the request until the acknowledge (ring_wdata is {data_high, data_low}); the clk side loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.ring_rdata", "u_registers.ring_refused"]
reason = "loaded at the access and held stable until the request falls; the ring side takes them only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_stage0", "u_reset_sync.u_stage1"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer of clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_stage0", "u_ring_reset_sync.u_stage1"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer of ring_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "while scan_en is high the reset pins bypass their synchronizers and drive the resets directly"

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

[[fault]]
patch = "tests/faults/stray_pic_start_ignored.patch"
fails = "bench"
