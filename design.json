{
  "top": "cardston",
  "files": [
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/lockup_latch.v",
    "rtl/synchronizer.v",
    "rtl/reset_synchronizer.v",
    "rtl/sram_256x16.v",
    "rtl/sram_256x48.v",
    "rtl/sram_256x64.v",
    "rtl/sram_512x32.v",
    "rtl/sram_512x64.v",
    "rtl/clock_control.v",
    "rtl/codeword_reader.v",
    "rtl/config_ring.v",
    "rtl/finder.v",
    "rtl/finder_divider.v",
    "rtl/finder_geometry.v",
    "rtl/finder_runs.v",
    "rtl/finder_slots.v",
    "rtl/gf_inverse.v",
    "rtl/gf_multiply.v",
    "rtl/gf_multiply_late.v",
    "rtl/gf_multiply_power.v",
    "rtl/gf_multiply_wide.v",
    "rtl/gf_reduce.v",
    "rtl/grid_control.v",
    "rtl/input_line_buffer.v",
    "rtl/input_unit.v",
    "rtl/locator_gradient.v",
    "rtl/locator_histogram.v",
    "rtl/locator_region_table.v",
    "rtl/mbist_collar.v",
    "rtl/mbist_controller.v",
    "rtl/perspective_sampler.v",
    "rtl/pixel_capture.v",
    "rtl/pixel_fifo.v",
    "rtl/reader_assembly.v",
    "rtl/reader_dm_walk.v",
    "rtl/reader_position.v",
    "rtl/reader_qr_walk.v",
    "rtl/result_port.v",
    "rtl/ring_node.v",
    "rtl/ring_registers.v",
    "rtl/rs_berlekamp_massey.v",
    "rtl/rs_chien_forney.v",
    "rtl/rs_decoder.v",
    "rtl/rs_readout.v",
    "rtl/rs_syndrome.v",
    "rtl/rs_xor_sum.v",
    "rtl/sampler_gather.v",
    "rtl/sampler_interpolator.v",
    "rtl/sampler_group_register.v",
    "rtl/sampler_planner.v",
    "rtl/sampler_projection.v",
    "rtl/sampler_reciprocal_table.v",
    "rtl/sampler_setup.v",
    "rtl/texture_locator.v",
    "rtl/tile_store_port.v",
    "rtl/cardston_core.v",
    "rtl/test_input_delay.v",
    "rtl/cardston.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "pix_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cardston_tb",
    "files": [
      "tb/ring_host.sv",
      "tb/pixel_source.sv",
      "tb/result_sink.sv",
      "tb/cardston_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pixel_rate",
      "+test=sampler",
      "+test=decoder",
      "+test=ring",
      "+test=reset_chip",
      "+test=reset_soft",
      "+test=shift_power",
      "+test=bist_fault +sram_fault=u_tile2:300:41:1 +sram_fault_2=u_grid1:511:63:0",
      "+test=mbist_power",
      "+test=capture_power",
      "+test=func_power"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vectors.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/constraints/cardston_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
