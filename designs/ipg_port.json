{
  "top": "ipg_port",
  "files": [
    "rtl/ipg_pkg.sv",
    "rtl/ipg_clock_gate.sv",
    "rtl/ipg_flit_ram.sv",
    "rtl/ipg_table_ram.sv",
    "rtl/ipg_rx.sv",
    "rtl/ipg_route_config.sv",
    "rtl/ipg_route_lfsr.sv",
    "rtl/ipg_route_scale.sv",
    "rtl/ipg_route_toward.sv",
    "rtl/ipg_route_path.sv",
    "rtl/ipg_route_sum.sv",
    "rtl/ipg_route_cost.sv",
    "rtl/ipg_route_decide.sv",
    "rtl/ipg_route.sv",
    "rtl/ipg_vcbuf.sv",
    "rtl/ipg_out.sv",
    "rtl/ipg_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ipg_tb",
    "instance": "dut.u_port0",
    "files": [
      "rtl/ipg_reset.sv",
      "rtl/ipg_tracker.sv",
      "rtl/ipg_ahb.sv",
      "rtl/ipg_top.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/macros/fakeram7_256x34.sv",
      "tb/ipg_tb_pkg.sv",
      "tb/ipg_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +seeds=1,7,12",
      "+test=latency,capacity,route_vectors",
      "+test=route_directed,coordinates +seed=2",
      "+test=ready +seed=3",
      "+test=blocking +seeds=4,6,156,173,191",
      "+test=table_load,registers,tracker +seeds=5,7",
      "+test=reset +seed=6",
      "+test=give_way +seeds=1:64",
      "+test=conflict +seeds=1,2,3,4,5,6,7,8,9,10,11,12,13,14,15,16,17,18,19,20,21,22,23,24,77,292",
      "+test=cut_lock,partner_cut,starvation,move_after_eight,idle_cycles,ahb_reset,move_on_read,partner_moves,partner_heads,partner_bound,take_drop,take_order,crowded_moves,refused_cover,eighth_take,third_take +seeds=1,9,22,32",
      "+test=rewind +seeds=1:8",
      "+test=take_near,idle_cycles +seeds=42,84,91,112,115,145,531,851,1602"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ipg_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ipg_port/config.mk",
    "sdc": [
      "constraints/ipg_port_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
