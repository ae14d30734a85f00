{
  "top": "slot_sync",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_handshake.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_or.sv",
    "rtl/clock_switch.sv",
    "rtl/scan_output.sv",
    "rtl/tdc_time.sv",
    "rtl/event_fifo.sv",
    "rtl/slot_mapper.sv",
    "rtl/symbol_nco.sv",
    "rtl/loop_filter.sv",
    "rtl/ring_ram.sv",
    "rtl/symbol_ring.sv",
    "rtl/error_detector.sv",
    "rtl/histogram_ram.sv",
    "rtl/phase_histogram.sv",
    "rtl/rate_hypothesis.sv",
    "rtl/acquisition_bank.sv",
    "rtl/decoder_port.sv",
    "rtl/ahb_slave.sv",
    "rtl/register_file.sv",
    "rtl/ingress_gate_control.sv",
    "rtl/decoder_gate_control.sv",
    "rtl/branch_control.sv",
    "rtl/slot_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_hi",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_lo",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "tdc_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tdc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "dec_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "slot_sync_tb",
    "files": [
      "model/slot_sync_model.sv",
      "tb/slot_sync_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +symbol_ps=9000 +drift_ppm=100",
      "+test=low_rate +seed=1",
      "+test=rate_switch +seed=1",
      "+test=resets_stream +seed=1",
      "+test=resets_domains +seed=1 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=dropout,dropout_power +seed=1",
      "+test=latency +seed=1",
      "+test=overrun +seed=1",
      "+test=phase_sweep +seed=1",
      "+test=clocks +seed=1",
      "+test=registers +seed=1",
      "+test=loop +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/slot_sync_model.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/high_rate.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_rate_meps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
