#!/usr/bin/env python3
"""Writes design.json from the RTL folder, so that its file list follows rtl/."""
import json
import pathlib

root = pathlib.Path(__file__).resolve().parent.parent
rtl = sorted(str(p.relative_to(root)) for p in (root / "rtl").glob("*.v"))

design = {
    "top": "corvallis_afc",
    "files": rtl,
    "inc": [],
    "clocks": [
        {"port": "clk", "period_ns": 1.017253, "target_ns": 1.017253},
        {"port": "aclk", "period_ns": 2.034505, "target_ns": 2.034505},
        {"port": "tck", "period_ns": 20.0, "target_ns": 20.0},
    ],
    "reset": {"port": "rst_n", "active": "low", "sync": False},
    "more_resets": [
        {"port": "axil_rst_n", "active": "low", "sync": False},
        {"port": "trst_n", "active": "low", "sync": False},
    ],
    "bench": {
        "top": "corvallis_afc_tb",
        "files": ["tb/corvallis_afc_tb.sv"],
        "inc": ["."],
        "data": ["tests/cases"],
        "seconds": 40,
        "timescale": "1ns/1ps",
        "plusargs": [
            "+test=workload",
            "+test=converge",
            "+test=errors",
            "+test=bist",
            "+test=limits",
            "+test=bist_traffic",
            "+test=resets",
            "+test=backpressure",
            "+test=tap",
            "+test=small_taps",
            "+test=bist_fault +fakeram_256x128_fault=g_macro[5]:150:42:1 +fakeram7_64x28_fault=power_profile:43:17:1",
            "+test=bist_edges",
        ],
    },
    "spec": "doc/spec.rst",
    "model": "model/afc_model.py",
    "macros": ["fakeram_256x128", "fakeram7_64x28"],
    "platform": "asap7",
    "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/func.sdc"]},
    "goal": {"figure": "bench_symbol_cycles", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

(root / "design.json").write_text(json.dumps(design, indent=2) + "\n")
