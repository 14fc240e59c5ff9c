{
 "top": "urbino_fpu",
 "files": [
  "rtl/fpu_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/fpu_control.sv",
  "rtl/fpu_divsqrt.sv",
  "rtl/fpu_divsqrt_exponent.sv",
  "rtl/fpu_divsqrt_normalize.sv",
  "rtl/fpu_divsqrt_operand.sv",
  "rtl/fpu_divsqrt_pack.sv",
  "rtl/fpu_divsqrt_recurrence.sv",
  "rtl/fpu_divsqrt_remainder.sv",
  "rtl/fpu_divsqrt_residue.sv",
  "rtl/fpu_divsqrt_residue_add.sv",
  "rtl/fpu_divsqrt_residue_tree.sv",
  "rtl/fpu_divsqrt_round.sv",
  "rtl/fpu_divsqrt_select.sv",
  "rtl/fpu_divsqrt_unpack.sv",
  "rtl/fpu_fma.sv",
  "rtl/fpu_fma_add.sv",
  "rtl/fpu_fma_align.sv",
  "rtl/fpu_fma_booth.sv",
  "rtl/fpu_fma_compare.sv",
  "rtl/fpu_fma_lzc.sv",
  "rtl/fpu_fma_merge.sv",
  "rtl/fpu_fma_mod15.sv",
  "rtl/fpu_fma_normalize.sv",
  "rtl/fpu_fma_operands.sv",
  "rtl/fpu_fma_partial.sv",
  "rtl/fpu_fma_residue.sv",
  "rtl/fpu_fma_round.sv",
  "rtl/fpu_fma_special.sv",
  "rtl/fpu_fma_sum.sv",
  "rtl/fpu_fma_thermometer.sv",
  "rtl/fpu_fma_tree.sv",
  "rtl/fpu_fma_unpack.sv",
  "rtl/fpu_hold_queue.sv",
  "rtl/fpu_operand.sv",
  "rtl/fpu_regfile.sv",
  "rtl/fpu_result.sv",
  "rtl/sram_2p_64x64.sv",
  "rtl/urbino_fpu.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "urbino_fpu_tb",
  "files": [
   "tb/urbino_fpu_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 30,
  "plusargs": [
   "+test=arith",
   "+test=random",
   "+test=divsqrt",
   "+test=forward",
   "+test=flush",
   "+test=threads",
   "+test=reset",
   "+test=config",
   "+test=credit",
   "+test=workload"
  ],
  "timescale": "1ps/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/urbino.py",
 "macros": [
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/urbino_fpu.func.sdc",
   "constraints/urbino_fpu.shift.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}