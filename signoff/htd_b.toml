include = "signoff/htd_b.limits.toml"
design = "design.json"
patience = 4

# Final layout, which -D final=build/flow_b/3_place points at the trial placement
[vars]
final = "build/flow_b/6_final"

# The strip revision keeps the base's synthesis and scan netlist
[files]
synth = "build/flow/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"

[frozen]
start = "build/flow/6_final.odb"
keep = ["logic", "ports", "pin_order"]
reason = "the strip revision is placed, clock-tree built and routed again from the base's scan netlist, so only repair buffers and sizing may differ from the base's final layout, and the result pins keep their order on the moved east edge"

# SRAM LEFs as the flow read them, with antenna gate areas on the inputs
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow_b/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow_b/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL carries the ports with outputs tied low"

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request"]
reason = "request level from the register port, two flops in the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
gated_by = ["u_regs.u_core_reset_sync.released"]
reason = "acknowledge level back to the register port, two flops cleared by the core reset on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.host_we", "u_regs.host_addr", "u_regs.host_wdata"]
reason = "held while the request is up and taken by command flops whose clock gate opens on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "held from the access until the acknowledge falls and loaded into reg_rdata on the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register port reset, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.released"]
modes = ["func"]
reason = "core reset into the register port, asserted at once and released through its own synchronizer on reg_clk, which clears the acknowledge synchronizer, the request and reg_ack"

[[allow]]
what = "constant_output"
names = ["res_tdata[30]", "res_tdata[31]"]
reason = "bits 31 to 30 of the result beat are zero"

# SRAM address pins
# The SRAM views limit their address pins to 0.04 ns, which no cell meets at
# the slow corner. Each pin is driven by a buf_8 placed at the pin, and the
# pins are held to the SDC's limit.
[[timing.macro_pin]]
name = ["u_detect.u_target_ram.u_sram/addr0[0]", "u_detect.u_target_ram.u_sram/addr0[1]", "u_detect.u_target_ram.u_sram/addr0[2]", "u_detect.u_target_ram.u_sram/addr0[3]", "u_detect.u_target_ram.u_sram/addr0[4]", "u_detect.u_target_ram.u_sram/addr0[5]", "u_detect.u_target_ram.u_sram/addr0[6]", "u_detect.u_target_ram.u_sram/addr0[7]", "u_detect.u_target_ram.u_sram/addr1[0]", "u_detect.u_target_ram.u_sram/addr1[1]", "u_detect.u_target_ram.u_sram/addr1[2]", "u_detect.u_target_ram.u_sram/addr1[3]", "u_detect.u_target_ram.u_sram/addr1[4]", "u_detect.u_target_ram.u_sram/addr1[5]", "u_detect.u_target_ram.u_sram/addr1[6]", "u_detect.u_target_ram.u_sram/addr1[7]"]
reason = "no cell meets the view's 0.04 ns at the slow corner (buf_8 gives 0.029 ns unloaded); driven at the pin as in the base, measured on the final layout by scripts/sram_pins.tcl"

[[timing.macro_pin]]
name = ["u_fifo.u_ram.u_sram/addr0[0]", "u_fifo.u_ram.u_sram/addr0[1]", "u_fifo.u_ram.u_sram/addr0[2]", "u_fifo.u_ram.u_sram/addr0[3]", "u_fifo.u_ram.u_sram/addr0[4]", "u_fifo.u_ram.u_sram/addr0[5]", "u_fifo.u_ram.u_sram/addr0[6]", "u_fifo.u_ram.u_sram/addr0[7]", "u_fifo.u_ram.u_sram/addr0[8]", "u_fifo.u_ram.u_sram/addr1[0]", "u_fifo.u_ram.u_sram/addr1[1]", "u_fifo.u_ram.u_sram/addr1[2]", "u_fifo.u_ram.u_sram/addr1[3]", "u_fifo.u_ram.u_sram/addr1[4]", "u_fifo.u_ram.u_sram/addr1[5]", "u_fifo.u_ram.u_sram/addr1[6]", "u_fifo.u_ram.u_sram/addr1[7]", "u_fifo.u_ram.u_sram/addr1[8]"]
reason = "no cell meets the view's 0.04 ns at the slow corner (buf_8 gives 0.029 ns unloaded); driven at the pin as in the base, measured on the final layout by scripts/sram_pins.tcl"

[[timing.macro_pin]]
name = ["u_lane0.u_bank.u_sram/addr0[0]", "u_lane0.u_bank.u_sram/addr0[1]", "u_lane0.u_bank.u_sram/addr0[2]", "u_lane0.u_bank.u_sram/addr0[3]", "u_lane0.u_bank.u_sram/addr0[4]", "u_lane0.u_bank.u_sram/addr0[5]", "u_lane0.u_bank.u_sram/addr0[6]", "u_lane0.u_bank.u_sram/addr0[7]", "u_lane0.u_bank.u_sram/addr1[0]", "u_lane0.u_bank.u_sram/addr1[1]", "u_lane0.u_bank.u_sram/addr1[2]", "u_lane0.u_bank.u_sram/addr1[3]", "u_lane0.u_bank.u_sram/addr1[4]", "u_lane0.u_bank.u_sram/addr1[5]", "u_lane0.u_bank.u_sram/addr1[6]", "u_lane0.u_bank.u_sram/addr1[7]"]
reason = "no cell meets the view's 0.04 ns at the slow corner (buf_8 gives 0.029 ns unloaded); driven at the pin as in the base, measured on the final layout by scripts/sram_pins.tcl"

[[timing.macro_pin]]
name = ["u_lane1.u_bank.u_sram/addr0[0]", "u_lane1.u_bank.u_sram/addr0[1]", "u_lane1.u_bank.u_sram/addr0[2]", "u_lane1.u_bank.u_sram/addr0[3]", "u_lane1.u_bank.u_sram/addr0[4]", "u_lane1.u_bank.u_sram/addr0[5]", "u_lane1.u_bank.u_sram/addr0[6]", "u_lane1.u_bank.u_sram/addr0[7]", "u_lane1.u_bank.u_sram/addr1[0]", "u_lane1.u_bank.u_sram/addr1[1]", "u_lane1.u_bank.u_sram/addr1[2]", "u_lane1.u_bank.u_sram/addr1[3]", "u_lane1.u_bank.u_sram/addr1[4]", "u_lane1.u_bank.u_sram/addr1[5]", "u_lane1.u_bank.u_sram/addr1[6]", "u_lane1.u_bank.u_sram/addr1[7]"]
reason = "no cell meets the view's 0.04 ns at the slow corner (buf_8 gives 0.029 ns unloaded); driven at the pin as in the base, measured on the final layout by scripts/sram_pins.tcl"

[[timing.macro_pin]]
name = ["u_lane2.u_bank.u_sram/addr0[0]", "u_lane2.u_bank.u_sram/addr0[1]", "u_lane2.u_bank.u_sram/addr0[2]", "u_lane2.u_bank.u_sram/addr0[3]", "u_lane2.u_bank.u_sram/addr0[4]", "u_lane2.u_bank.u_sram/addr0[5]", "u_lane2.u_bank.u_sram/addr0[6]", "u_lane2.u_bank.u_sram/addr0[7]", "u_lane2.u_bank.u_sram/addr1[0]", "u_lane2.u_bank.u_sram/addr1[1]", "u_lane2.u_bank.u_sram/addr1[2]", "u_lane2.u_bank.u_sram/addr1[3]", "u_lane2.u_bank.u_sram/addr1[4]", "u_lane2.u_bank.u_sram/addr1[5]", "u_lane2.u_bank.u_sram/addr1[6]", "u_lane2.u_bank.u_sram/addr1[7]"]
reason = "no cell meets the view's 0.04 ns at the slow corner (buf_8 gives 0.029 ns unloaded); driven at the pin as in the base, measured on the final layout by scripts/sram_pins.tcl"

[[timing.macro_pin]]
name = ["u_lane3.u_bank.u_sram/addr0[0]", "u_lane3.u_bank.u_sram/addr0[1]", "u_lane3.u_bank.u_sram/addr0[2]", "u_lane3.u_bank.u_sram/addr0[3]", "u_lane3.u_bank.u_sram/addr0[4]", "u_lane3.u_bank.u_sram/addr0[5]", "u_lane3.u_bank.u_sram/addr0[6]", "u_lane3.u_bank.u_sram/addr0[7]", "u_lane3.u_bank.u_sram/addr1[0]", "u_lane3.u_bank.u_sram/addr1[1]", "u_lane3.u_bank.u_sram/addr1[2]", "u_lane3.u_bank.u_sram/addr1[3]", "u_lane3.u_bank.u_sram/addr1[4]", "u_lane3.u_bank.u_sram/addr1[5]", "u_lane3.u_bank.u_sram/addr1[6]", "u_lane3.u_bank.u_sram/addr1[7]"]
reason = "no cell meets the view's 0.04 ns at the slow corner (buf_8 gives 0.029 ns unloaded); driven at the pin as in the base, measured on the final layout by scripts/sram_pins.tcl"
