# The platform's copy of the ring macro's Liberty limits A_DOUT to 6.4e-14 pF, which no load
# meets, so both macros take the kit's own views.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# SCAN SHIFT PORT BUDGETS
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*", "tdc_*", "dec_*", "h*"]
modes = ["scan_shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# INSERTED SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; scan_out is tied low in the RTL and rewired to the chain ends"

# CROSSINGS: POINTERS AND COUNTS
[[crossing]]
scheme = "synchroniser"
from = ["u_event_fifo*.write_gray", "u_event_fifo*.read_gray", "u_tdc_time.count_gray", "u_tdc_time.cycles_gray",
        "u_decoder_port.symbol_write_gray", "u_decoder_port.symbol_read_gray",
        "u_decoder_port.extrinsic_write_gray", "u_decoder_port.extrinsic_read_gray",
        "u_decoder_port.dec_dropped_gray", "u_decoder_port.dec_length_errors_gray"]
gated_by = ["u_event_fifo*.u_*_handshake.request", "u_event_fifo*.u_*_handshake.u_request_sync.second_stage",
            "u_decoder_port.u_*_handshake.request", "u_decoder_port.u_*_handshake.u_request_sync.second_stage"]
reason = "Gray-coded FIFO pointers, TDC time, the tdc_clk cycle count and decoder error counts, each bit into a two-flop synchronizer; the receiving side's reset handshake clears the synchronizer. Once valid, TDC time steps by one or two a cycle, so at most two of its Gray bits change together and the core reads it within one count of a true value. The cycle count steps by one every tdc_clk cycle and never resets while the core runs"

# CROSSINGS: FLAGS, TOGGLES AND HANDSHAKES
[[crossing]]
scheme = "synchroniser"
from = ["u_tdc_time.time_valid", "u_event_fifo*.discard_flagged", "u_branch_control.discard_request",
        "u_branch_control.extrinsic_drop", "u_branch_control.dropout_active", "u_event_fifo*.u_*_handshake.request", "u_event_fifo*.u_*_handshake.done",
        "u_decoder_port.u_*_handshake.request", "u_decoder_port.u_*_handshake.done", "u_ahb_slave.request_toggle",
        "u_register_file.acknowledge_toggle", "u_register_file.core_ready", "u_clock_switch.count_hi[3]",
        "u_clock_switch.count_lo[3]", "u_symbol_nco.grid_low"]
reason = "single-bit levels and toggles into two-flop synchronizers: TDC time valid, discard request and acknowledge, extrinsic drop, dropout in effect for the decoder branch gate, FIFO reset requests and answers, register request and acknowledge toggles, core ready, the divided switch clocks for presence, and the rate of the NCO's settled grid"

# CROSSINGS: CLOCK SWITCH
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_switch.u_hi_select_sync.second_stage", "u_clock_switch.u_lo_select_sync.second_stage"]
gated_by = ["u_ahb_slave.rate_select"]
reason = "glitch-free switch: each chain's enable is synchronized on the other chain's falling edge, qualified by the rate select, and read back by the register port and the core's rate synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.rate_select"]
gated_by = ["u_clock_switch.u_hi_select_sync.second_stage", "u_clock_switch.u_lo_select_sync.second_stage"]
reason = "glitch-free switch: the rate select from the register port enters each chain's falling-edge synchronizer, qualified by the other chain's enable"

# CROSSINGS: HELD DATA
[[crossing]]
scheme = "qualified"
from = ["u_event_fifo*.storage", "u_decoder_port.symbol_storage_*", "u_decoder_port.extrinsic_storage_*"]
reason = "FIFO words, read only at entries below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_address", "u_ahb_slave.request_write", "u_ahb_slave.request_write_data",
        "u_register_file.acknowledge_data"]
reason = "register address, write data and read data, held from before the toggle that announces them until the toggle's answer, through either reset"

[[crossing]]
scheme = "static"
from = ["u_event_fifo*.discard_count"]
reason = "the discard counters change only during a dropout; a read then is undefined by the specification"

# CROSSINGS: FIFO POINTER RESETS
[[crossing]]
scheme = "other"
from = ["u_core_reset_sync.second_stage", "u_tdc_reset_sync.second_stage", "u_dec_reset_sync.second_stage"]
reason = "a FIFO pointer register, and the register port's request toggle, is cleared asynchronously only while the resets of both sides are asserted; when the far side's reset releases first, its own side is still held in reset, so the register's input equals its output"

# CROSSINGS: RESET PINS
# hresetn is left out: it is released synchronously to hclk, as AHB-Lite has it, and is timed as an
# hclk input.
[[crossing]]
scheme = "reset"
modes = ["high_rate", "low_rate"]
from = ["core_rst_n", "tdc_rst_n", "dec_rst_n"]
to = ["u_core_reset_sync.*", "u_clock_switch.u_hi_reset_sync.*", "u_clock_switch.u_lo_reset_sync.*",
      "u_tdc_reset_sync.*", "u_dec_reset_sync.*", "u_tdc_core_reset_sync.*", "u_dec_core_reset_sync.*"]
reason = "each reset pin asserts asynchronously and is released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_ahb_slave.u_core_reset_seen.first_stage"]
reason = "the register port watches the core reset pin through a two-flop synchronizer, to end accesses that meet it"

[[crossing]]
scheme = "other"
modes = ["scan_shift"]
from = ["core_rst_n", "tdc_rst_n", "dec_rst_n", "hresetn"]
reason = "in scan mode each reset synchronizer is bypassed by its raw pin, so that shifting never resets a domain; the resets are held inactive during shift and capture"

# ALLOWED STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the layout flow puts where a scan chain changes clock tree"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "AHB-Lite inputs that the register port accepts and does not use"
