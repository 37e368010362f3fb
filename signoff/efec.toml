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
registers = ["u_error_injector.hit"]
reason = "hit is an unpacked array of single-bit registers (logic hit [SLOTS]). The check reads the RTL with slot 0 of it in the top bit, so the RTL's hit[0] is slot 3, while synthesis names each flop by its slot. Paired by name, the netlist's hit[0] and hit[3] and its hit[1] and hit[2] then meet each other's slots, and the four hit registers and the 320 data_out bits that they flip read as different, whatever state they start from. Paired by slot, every injector register's next state in the synthesized and in the final netlist equals the RTL's from every state, the unreachable positions of 80 to 127 included (scripts/injector_next_state.py). Listed here, hit is not paired by its name. Declared packed in the RTL, it would pair by name and need no entry"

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
