# Release 1.10 as built: one layout, closed at 6.667 ns, that both grades and the density configuration judge. Each
# configuration includes this file beside the specification's limits of its grade, names its own design description,
# since the bench takes the core period from it, and sets the modes with its own CORE_PERIOD. A trial layout can be
# judged with -D flow=FOLDER.
# clk_cfg is clk_core divided by two with rising edges aligned, and the constraints time the two as synchronous clocks.
related_clocks = [["clk_core", "clk_cfg"]]

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
def = "$flow/13_final.def"
gds = "$flow/13_filled.gds"

# Release 1.10 drops in for 1.9 at the chip, so its ports, pin shapes, pin order and outline are held to those of the
# 1.9 layout, which make release RELEASE=1.9 builds from the 1.9 release commit.
[frozen]
start = "build/release-7f7fae2/build/flow/13_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain crosses from one clock tree to another"

[power]
workload = "test=workload"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "the last register of each scan chain drives its scan_out port, which is idle in the functional mode, where scan_en is held low and nothing outside samples it; the chains end where the stitching puts them, so the entry names no register"

[[crossing]]
scheme = "synchroniser"
from = ["cycle_start"]
to = ["u_reset_ctrl.u_cycle_start_sync.stage1"]
reason = "the cycle-start strobe comes from outside and enters through a two-stage synchronizer on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_port*.u_buffer.write_gray", "u_rx_port*.u_buffer.read_gray", "g_tx_port[*].u_tx_port.u_buffer.write_gray", "g_tx_port[*].u_tx_port.u_buffer.read_gray", "u_rx_port*.overflow_toggle", "g_tx_port[*].u_tx_port.stomp_toggle", "g_rx_monitor[*].u_monitor.toggle", "u_tx_monitor.toggle", "u_tx_clock_ctrl.clock_stopped", "u_tx_clock_ctrl.stop_passed"]
reason = "Gray-coded pointers of the crossing buffers, event toggles, the clock monitors' toggle registers and the levels of the tx_clk stop handshake, each into a two-stage synchronizer on the far clock"

[[crossing]]
scheme = "qualified"
from = ["u_rx_port*.u_buffer.g_word[*].word", "g_tx_port[*].u_tx_port.u_buffer.g_word[*].word"]
reason = "words of the crossing buffers, read only once the synchronized write pointer shows them written and held until the synchronized read pointer frees them"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
reason = "asserted asynchronously into swf_reset_sync on clk_cfg, which clears its own two flops at once and is released by them. Its output clears the slave's two response outputs, cfg_bvalid and cfg_rvalid, at once, as the AXI protocol wants them low in reset, and nothing reads them back. The slave takes the same output through two more flops and clears every other register synchronously at the third clk_cfg edge, so the request lines that the core samples and every register that decides them change only at clock edges"

[[crossing]]
scheme = "reset"
from = ["u_reset_ctrl.port_reset"]
reason = "the port reset requests reset the port domains asynchronously and are released through reset synchronizers on the port clocks"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
reason = "asserted asynchronously and released through swf_reset_sync on clk_core and on each monitored port clock. It also sets the port reset requests at once, whose next value at its release is the inverted output of the core reset synchronizer, still 1, so they do not change then. Through the transmit drop request it clears each transmit port's drop synchronizer at once, which releases on the free tx_clk. In the control slave it clears the ready register for addresses behind the core at once, so that no such access is taken at a clk_cfg edge in the reset; the slave reads the core reset, that register and the core's answer only through two-flop synchronizers on clk_cfg, and takes the answer's data only if the core is still up two edges after it captured them"

[[crossing]]
scheme = "other"
from = ["u_reset_ctrl.tx_lost"]
reason = "the registered lost decision of the tx_clk monitor drops the transmit ports: it clears their drop synchronizers at once, which release on the free tx_clk, and it gates the transmit pins to 0 through one AND gate each, a path that the functional constraints bound at 3.4 ns to the pins, where the MAC may sample either value at the tx_clk edge within that bound"

# INPUTS
[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "registers are 32 bits wide at word-aligned addresses, so the two byte-lane bits of each AXI4-Lite address are not decoded"

[[allow]]
what = "unread_input"
names = ["host_in_tkeep[0]"]
reason = "byte 0 of every host stream transfer is valid, so only tkeep[3:1] give the byte count"
