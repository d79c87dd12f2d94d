{
 "top": "kittiwake_mfe",
 "files": [
  "rtl/common/mfe_clock_gate.sv",
  "rtl/common/mfe_iso_and.sv",
  "rtl/common/mfe_reset_sync.sv",
  "rtl/common/mfe_sync.sv",
  "rtl/bank/mfe_bank_pkg.sv",
  "rtl/bank/mfe_ecc_encode.sv",
  "rtl/bank/mfe_ecc_decoder.sv",
  "rtl/bank/mfe_bank_header_queue.sv",
  "rtl/bank/mfe_bank_scheduler.sv",
  "rtl/bank/mfe_bank_datapath.sv",
  "rtl/bank/mfe_bank_bist.sv",
  "rtl/bank/mfe_sram_1p512x64.sv",
  "rtl/bank/mfe_sram_1p512x32.sv",
  "rtl/bank/mfe_sram_2p256x32.sv",
  "rtl/bank/mfe_bank.sv",
  "rtl/top/mfe_apb_bridge.sv",
  "rtl/top/mfe_bank_clamp.sv",
  "rtl/top/mfe_bist_ctrl.sv",
  "rtl/top/mfe_decode.sv",
  "rtl/top/mfe_decode_compare.sv",
  "rtl/top/mfe_dispatch.sv",
  "rtl/top/mfe_power_ctrl.sv",
  "rtl/top/mfe_regfile.sv",
  "rtl/top/mfe_req_skid.sv",
  "rtl/top/mfe_rob.sv",
  "rtl/top/kittiwake_mfe.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.695,
   "target_ns": 8.695
  },
  {
   "port": "apb_pclk",
   "period_ns": 25.0,
   "target_ns": 25.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "apb_presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "kittiwake_mfe_tb",
  "files": [
   "tb/mfe_ref_pkg.sv",
   "tb/mfe_tb_pkg.sv",
   "tb/kittiwake_mfe_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=stream",
   "+test=resets",
   "+test=power",
   "+test=safety",
   "+test=edges",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=log",
   "+test=apb_core_reset"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "tb/mfe_ref_pkg.sv",
 "macros": [
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "mfe_bank"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/kittiwake_mfe/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
