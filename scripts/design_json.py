#!/usr/bin/env python3
"""Writes designs/NAME.json for the three levels from the RTL tree and the bench's run list."""
import glob
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The wrappers in rtl/common name every macro kind, so each level lists all four.
SRAMS = ["fakeram7_64x256", "fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64"]

LEVELS = {
    "lane_cluster": {"dirs": ["rtl/cluster"], "macros": SRAMS,
                     "instance": "dut.u_cluster_0"},
    "message_bank": {"dirs": ["rtl/bank"], "macros": SRAMS,
                     "instance": "dut.u_bank"},
    "hasp_fec": {"dirs": ["rtl/top"], "macros": ["fakeram_256x64", "fakeregfile_64x64", "fakeram7_64x256",
                                                  "fakeram_256x128", "lane_cluster", "message_bank"],
                 "instance": None},
}


def sources(directory):
    files = sorted(glob.glob(os.path.join(ROOT, directory, "*.v")))
    if not files:
        sys.exit("no RTL in " + directory)
    return [os.path.relpath(f, ROOT) for f in files]


BENCH_RUNS = ["+test=workload +seed=1", "+test=turbo +seed=2", "+test=ldpc +seed=3", "+test=viterbi +seed=4",
              "+test=packets +seed=5", "+test=ldpc_decode +seed=9", "+test=modes +seed=10",
              "+test=reset_link +seed=6",
              "+test=reset_core +seed=7 +verilator+rand+reset+1",
              "+test=reset_both +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
              "+test=stalls +seed=11", "+test=viterbi +seed=1"]


def main():
    common = sources("rtl/common")
    every_level = {name: sources(spec["dirs"][0]) for name, spec in LEVELS.items()}
    bench_files = sorted(os.path.relpath(f, ROOT) for f in glob.glob(os.path.join(ROOT, "tb", "*.sv")))
    runs = BENCH_RUNS
    os.makedirs(os.path.join(ROOT, "designs"), exist_ok=True)
    for name, spec in LEVELS.items():
        if name == "hasp_fec":
            files = common + every_level["lane_cluster"] + every_level["message_bank"] + every_level["hasp_fec"]
            rest = []
        else:
            files = common + every_level[name]
            rest = [f for other, fl in every_level.items() if other != name for f in fl]
        bench = {"top": "hasp_fec_tb", "files": rest + bench_files, "inc": ["tb"], "data": ["tests/cases"],
                 "seconds": 40, "plusargs": runs, "timescale": "1ns/1ps"}
        if spec["instance"]:
            bench["instance"] = spec["instance"]
        design = {
            "top": name,
            "files": files,
            "inc": [],
            "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
            "reset": {"port": "rst_n", "active": "low", "sync": name != "hasp_fec"},
            "bench": bench,
            "spec": "doc/specification.rst",
            "model": "model/__init__.py",
            "macros": spec["macros"],
            "platform": "asap7",
            "flow": {"config": "flow.mk", "sdc": ["constraints/%s.func.sdc" % name]},
            "goal": {"figure": None, "claimed": None},
            "lineage": {"kind": "own", "documents": []},
        }
        if name == "hasp_fec":
            design["clocks"].append({"port": "link_clk", "period_ns": 1.356, "target_ns": 1.356})
            design["more_resets"] = [{"port": "link_rst_n", "active": "low", "sync": False}]
        with open(os.path.join(ROOT, "designs", name + ".json"), "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")


if __name__ == "__main__":
    main()
