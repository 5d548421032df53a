{
 "top": "prc_partition",
 "files": [
  "rtl/prc_clock_gate.sv",
  "rtl/prc_sram_256x128.sv",
  "rtl/prc_sram_64x256.sv",
  "rtl/prc_partition_pkg.sv",
  "rtl/prc_round.sv",
  "rtl/prc_cmult.sv",
  "rtl/prc_operand_select.sv",
  "rtl/prc_rsqrt.sv",
  "rtl/prc_work_registers.sv",
  "rtl/prc_channel_registers.sv",
  "rtl/prc_weight_registers.sv",
  "rtl/prc_schedule.sv",
  "rtl/prc_channel_writer.sv",
  "rtl/prc_tap_port.sv",
  "rtl/prc_weight_writer.sv",
  "rtl/prc_partition.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "prc_tb",
  "files": [
   "rtl/prc_reset_sync.sv",
   "rtl/prc_sram_256x256.sv",
   "rtl/prc_counter.sv",
   "rtl/prc_distributor.sv",
   "rtl/prc_sequencer.sv",
   "rtl/prc_word_gather.sv",
   "rtl/prc_bank_writer.sv",
   "rtl/prc_readout.sv",
   "rtl/prc_tap_access.sv",
   "rtl/prc_status_sender.sv",
   "rtl/prc_ahb_slave.sv",
   "rtl/prc_top.sv",
   "model/prc_model_pkg.sv",
   "tb/prc_tb_pkg.sv",
   "tb/prc_ahb_master.sv",
   "tb/prc_sounding_source.sv",
   "tb/prc_beamformer_sink.sv",
   "tb/prc_scoreboard.sv",
   "tb/prc_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1 +period_ns=1.0",
   "+test=backpressure +seed=1 +period_ns=1.0",
   "+test=ahb +seed=1 +period_ns=1.0",
   "+test=reset_core +seed=1 +period_ns=1.0",
   "+test=reset_ahb +seed=1 +period_ns=1.0",
   "+test=reset_both +seed=1 +period_ns=1.0",
   "+test=sweep_tap +seed=1 +period_ns=1.0",
   "+test=sweep_copy_core +seed=1 +period_ns=1.0",
   "+test=sweep_copy_ahb +seed=1 +period_ns=1.0",
   "+test=malformed +seed=1 +period_ns=1.0",
   "+test=swap +seed=1 +period_ns=1.0",
   "+test=stall +seed=1 +period_ns=1.0"
  ],
  "instance": "dut.u_partition0"
 },
 "spec": "doc/specification.rst",
 "model": "model/prc_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/prc_partition.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}