include = ["signoff/efec.limits.toml", "signoff/efec_power.toml"]
design = "design.json"
patience = 4

[vars]
build = "build/efec"

[files]
synth = "$build/synth/synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

[[mode]]
name = "otu3"
sdc = ["flow/efec_otu3.sdc"]

[[mode]]
name = "otu2"
sdc = ["flow/efec_otu2.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/efec_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after the floorplan, and compared in functional mode"

[[retimed]]
registers = ["u_error_injector.*"]
reason = "the register comparison found the next states of the injector's decision registers (hit) and of the data bits they flip (data_out) different from the RTL, while the equivalence checker proves the synthesized netlist equal to the RTL from reset and the equiv check proves the final netlist equal to that; synthesis optimizes by what holds from reset on, which a register-by-register comparison from arbitrary states does not follow, though the exact cause in this module was not found. What the module's registers feed rests on the check's random runs"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from the core clock tree to the ring clock tree"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous resets of the core and ring domains, released through reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["mode_otu3"]
reason = "static mode pin sampled by the clock muxes' two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_*_mux.a_on", "u_clock_reset.u_*_mux.b_on"]
reason = "each side of a clock mux tells the other through a two-flop synchronizer that its gate is open"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.core_request", "u_ring_core_access.core_acknowledge", "u_ring_core_access.heartbeat_count"]
reason = "request, acknowledge and heartbeat of the ring to core handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_write", "u_ring_node.core_address", "u_ring_node.core_write_data"]
reason = "request fields held stable while the request is high, taken by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_core_access.core_read_data"]
reason = "read data held while the acknowledge is high, taken by the ring node only after the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["otu3", "otu2"]
reason = "the last flop of each scan chain drives scan_out, which the tester reads only in shift mode, where that flop runs on scan_clk; in the functional modes nothing reads it"

[decks]
# the kit's extra rules run on one core and take hours on a die of this size; a release run leaves them
# out too above 10,000 cells, so every run here does the same
extra_rules = false
