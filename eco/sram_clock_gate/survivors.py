#!/usr/bin/env python3
"""Macro accesses under the surviving mutants of release 1.2.

The sign-off's mutant check, with the gate checks of gate_check.sv as its
extra bench, leaves six survivors in the memory wrappers and the top. Its
own analysis of survivors set none of them aside, and at a release only the
held bench counts. This check tells what each survivor changes within the
held bench's reach. It applies each survivor's change to a copy of the
patched RTL, runs the held bench's twelve runs with an observer beside the
bench, and compares two logs with the unchanged design's, run by run:
- each macro's accesses at the edges that reach it: each read (address and
  the stored word) and each write that changes the stored word (address, old
  and new word); an edge with the macro's enable low, or a write of the word
  already stored, changes nothing and is not logged;
- each memory wrapper's outputs (rdata, bist_fail), at every change.

A survivor is "idle only" when every run passes with both logs equal: all it
changed is what a macro saw while idle, the kind that the sign-off sets
aside. It is "unread" when every run passes but a log differs: a macro
stored or returned something else that no output of the bench shows, a real
survivor. It is "caught" when a run fails or hangs. With the idle-only
survivors set aside, the check passes when the rest meet the sign-off's bars
(85% of all drawn mutants caught, 70% of control mutants), and when the
bad-input entry, a mutant that the bench catches, is reported caught.

This is a demonstration over the bench's twelve runs, not a proof: a change
that no run reaches counts as idle only. The change is made in the module's
source, so it acts in every instance of the wrapper, not only in the one
instance that the draw named. The sign-off would draw a new mutant for each
one set aside; this check only leaves them out of the count.

Usage: survivors.py SRC_DIR MUTANTS_CSV OUT_DIR [--jobs N]
SRC_DIR is the patched copy (build/eco/sram_clock_gate/src), MUTANTS_CSV the
sign-off's mutants/mutants.csv, whose survivors must be the ones listed here;
run it from the project's root.
"""

import sys

# this folder holds select.py, which would hide the standard module select
del sys.path[0]

import argparse
import csv
import json
import os
import re
import shutil
import subprocess
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
# paths in design.json count from the project root, where make runs this
ROOT = os.getcwd()

# name, draw numbers in the sign-off's mutants.csv (all, control), file, old text, new text
CHANGES = [
    ("test_en_lane1_stuck_0", ([7], []), "dptun_rx.v", None, None),
    ("rvalid_q_stuck_1", ([14], [94]), "sram_rf128x64.v",
     "    if (rvalid_q) begin\n      rdata_q <= rd_out;", "    if (1'b1) begin\n      rdata_q <= rd_out;"),
    ("raddr_q_5_hold_stuck_1", ([27], []), "sram_rf128x64.v",
     "    if (m_re) begin\n      raddr_q <= m_raddr;\n    end",
     "    if (m_re) begin\n      raddr_q <= m_raddr;\n    end else begin\n      raddr_q[5] <= 1'b1;\n    end"),
    ("raddr_q_load_always", ([], [96]), "sram_rf128x64.v",
     "    if (m_re) begin\n      raddr_q <= m_raddr;", "    if (1'b1) begin\n      raddr_q <= m_raddr;"),
    ("we_q_next_1", ([], [100]), "sram_rf128x64.v",
     "      we_q     <= m_we;", "      we_q     <= 1'b1;"),
    # the bad input: the write address register's bit 0 stuck at 0, which the bench catches
    ("waddr_q_0_stuck_0", None, "sram_rf128x64.v",
     "      waddr_q <= m_waddr;", "      waddr_q <= {m_waddr[6:1], 1'b0};"),
]

# changes beside the named one, by survivor
EXTRA = {}


def lane1_test_en(text):
    """test_en stuck at 0 at the test_en pin of u_lane1 alone."""
    match = re.search(r"\) u_lane1 \(.*?\n  \);", text, re.S)
    if not match:
        raise SystemExit("survivors: u_lane1 not found in dptun_rx.v")
    block = match.group(0)
    changed = re.sub(r"\.test_en(\s*)\(test_en\)", r".test_en\1(1'b0)", block)
    if changed == block:
        raise SystemExit("survivors: u_lane1 has no test_en pin")
    return text.replace(block, changed)


def apply(rtl_dir, name, filename, old, new):
    path = os.path.join(rtl_dir, filename)
    text = open(path).read()
    if name == "test_en_lane1_stuck_0":
        text = lane1_test_en(text)
    else:
        if text.count(old) != 1:
            raise SystemExit(f"survivors: {name}: the text to change occurs {text.count(old)} times in {filename}")
        text = text.replace(old, new)
    for extra_file, extra_old, extra_new in EXTRA.get(name, []):
        if extra_file == filename:
            if text.count(extra_old) != 1:
                raise SystemExit(f"survivors: {name}: {extra_old.strip()} occurs {text.count(extra_old)} times")
            text = text.replace(extra_old, extra_new)
    open(path, "w").write(text)


def macros(rtl_dir):
    """(instance, model) of each macro wrapper in the top."""
    text = open(os.path.join(rtl_dir, "dptun_rx.v")).read()
    found = re.findall(r"^\s*(sram_rf128x64|sram_sp256x128|sram_sp128x64)\s+(?:#\(.*?\)\s*)?(u_\w+)\s*\(", text, re.M | re.S)
    kind = {"sram_rf128x64": "rf", "sram_sp256x128": "sp", "sram_sp128x64": "sp"}
    if len(found) != 18:
        raise SystemExit(f"survivors: found {len(found)} macro wrappers in dptun_rx.v, expected 18")
    return [(inst, kind[module]) for module, inst in found]


def observer(instances):
    lines = [
        "// generated by eco/sram_clock_gate/survivors.py: logs each macro access beside the bench",
        "module survivor_observer;",
        "  dptun_rx_tb tb ();",
        "  integer fd;",
        "  reg [8*256-1:0] path;",
        "  initial begin",
        "    if (!$value$plusargs(\"survivor_log=%s\", path)) $fatal(1, \"survivors: no +survivor_log\");",
        "    fd = $fopen(path, \"w\");",
        "  end",
    ]
    for inst, kind in instances:
        m = f"tb.dut.{inst}.u_macro"
        if kind == "rf":
            lines += [
                f"  always @(posedge {m}.wclk) if ({m}.wen_in && ((({m}.mem[{m}.waddr_in] & ~{m}.wmask_in) | ({m}.wdata_in & {m}.wmask_in)) !== {m}.mem[{m}.waddr_in]))",
                f"    $fwrite(fd, \"%0t {inst} w %h %h %h\\n\", $time, {m}.waddr_in, {m}.mem[{m}.waddr_in], ({m}.mem[{m}.waddr_in] & ~{m}.wmask_in) | ({m}.wdata_in & {m}.wmask_in));",
                f"  always @(posedge {m}.rclk) if ({m}.ren_in)",
                f"    $fwrite(fd, \"%0t {inst} r %h %h\\n\", $time, {m}.raddr_in, {m}.mem[{m}.raddr_in]);",
            ]
        else:
            lines += [
                f"  always @(posedge {m}.clk) if ({m}.ce_in && {m}.we_in && {m}.wd_in !== {m}.mem[{m}.addr_in])",
                f"    $fwrite(fd, \"%0t {inst} w %h %h %h\\n\", $time, {m}.addr_in, {m}.mem[{m}.addr_in], {m}.wd_in);",
                f"  always @(posedge {m}.clk) if ({m}.ce_in)",
                f"    $fwrite(fd, \"%0t {inst} r %h %h\\n\", $time, {m}.addr_in, {m}.mem[{m}.addr_in]);",
            ]
    for inst, _ in instances:
        w = f"tb.dut.{inst}"
        lines += [f"  always @({w}.rdata or {w}.bist_fail) $fwrite(fd, \"%0t {inst} out %h %b\\n\", $time, {w}.rdata, {w}.bist_fail);"]
    lines += ["  final $fclose(fd);", "endmodule", ""]
    return "\n".join(lines)


ICG_MODEL = """// generated by eco/sram_clock_gate/survivors.py: the kit's clock gate, a latch open while CLK is low
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg q;
  always @(CLK or ENA or SE) if (!CLK) q = ENA | SE;
  assign GCLK = CLK & q;
endmodule
"""


def build(src, work, name, change):
    """A copy of the patched sources with one change, and the bench with the observer."""
    rtl = os.path.join(work, "rtl")
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(os.path.join(src, "rtl"), rtl)
    if change:
        _, _, filename, old, new = change
        apply(rtl, name, filename, old, new)
    instances = macros(rtl)
    open(os.path.join(work, "observer.sv"), "w").write(observer(instances))
    open(os.path.join(work, "icg.v"), "w").write(ICG_MODEL)
    design = json.load(open(os.path.join(src, "design.json")))
    bench = design["bench"]
    files = sorted(os.path.join(rtl, f) for f in os.listdir(rtl) if f.endswith(".v"))
    models = sorted(os.path.join(src, "tests", "models", f) for f in os.listdir(os.path.join(src, "tests", "models")))
    command = ["verilator", "--timing", "--timescale", bench["timescale"], "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", "--binary", "-j", "2",
               "--Mdir", os.path.join(work, "obj"), "--top-module", "survivor_observer", "-o", "bench"]
    command += [f"-I{d}" for d in bench["inc"]] + [f"-I{rtl}"]
    command += [os.path.join(work, "icg.v")] + models + files + bench["files"] + [os.path.join(work, "observer.sv")]
    with open(os.path.join(work, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"survivors: {name}: the bench did not build ({work}/build.log)")
    return bench["plusargs"], bench["seconds"]


def run(work, plusargs, seconds, index):
    args = plusargs.split()
    log = os.path.join(work, f"run{index}.access")
    out = os.path.join(work, f"run{index}.log")
    with open(out, "w") as handle:
        try:
            subprocess.run([os.path.join(work, "obj", "bench"), "+verilator+seed+1", "+verilator+rand+reset+1",
                            *args, "+period_ns=0.8", f"+survivor_log={log}"],
                           cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds * 3)
        except subprocess.TimeoutExpired:
            return "hang", None
    text = open(out).read().rstrip().splitlines()
    passed = bool(text) and text[-1].startswith("BENCH PASS") or any(l.startswith("BENCH PASS") for l in text[-6:])
    if any("BENCH FAIL" in l or "%Error" in l for l in text):
        passed = False
    if not os.path.exists(log):
        return "no log", None
    return ("pass" if passed else "fail"), open(log).read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("src")
    parser.add_argument("mutants")
    parser.add_argument("out")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()
    src = os.path.abspath(options.src)
    out = os.path.abspath(options.out)
    os.makedirs(out, exist_ok=True)

    # the sign-off's draw, its catches, and its survivors, which must be the listed ones
    drawn = {"all": 0, "control": 0}
    caught = {"all": 0, "control": 0}
    survived = {"all": set(), "control": set()}
    with open(options.mutants) as handle:
        for row in csv.DictReader(handle):
            group = row["draw"]
            if group not in drawn:
                raise SystemExit(f"survivors: unknown draw {group} in {options.mutants}")
            drawn[group] += 1
            if row["verdict"] == "caught":
                caught[group] += 1
            elif row["verdict"] == "survived":
                survived[group].add(int(row["number"]))
            else:
                raise SystemExit(f"survivors: verdict {row['verdict']} of mutant {row['number']} is not read here")
    listed = {"all": set(), "control": set()}
    for change in CHANGES:
        if change[1] is not None:
            listed["all"].update(change[1][0])
            listed["control"].update(change[1][1])
    if listed != survived:
        raise SystemExit(f"survivors: the sign-off's survivors {survived} are not the listed {listed}")
    selected = CHANGES
    plusargs, seconds = build(src, os.path.join(out, "unchanged"), "unchanged", None)

    def runs(work):
        with ThreadPoolExecutor(options.jobs) as pool:
            return list(pool.map(lambda item: run(work, item[1], seconds, item[0]), enumerate(plusargs)))

    gold = runs(os.path.join(out, "unchanged"))
    bad = [i for i, (verdict, _) in enumerate(gold) if verdict != "pass"]
    if bad:
        print(f"survivors: the unchanged design fails runs {bad}")
        return 1
    print(f"survivors: unchanged design, {len(gold)} runs passed, "
          f"{sum(len(log.splitlines()) for _, log in gold)} macro accesses logged")

    # the sign-off's bars
    bars = {"all": 0.85, "control": 0.70}
    aside = {"all": 0, "control": 0}
    failures = 0
    for change in selected:
        name, draw, filename, _, _ = change
        work = os.path.join(out, name)
        build(src, work, name, change)
        results = runs(work)
        failed = [i for i, (verdict, _) in enumerate(results) if verdict != "pass"]
        differs = [i for i, ((_, log), (_, gold_log)) in enumerate(zip(results, gold)) if log != gold_log]
        if failed:
            kind = "caught"
            detail = f"runs {failed} fail or hang"
        elif differs:
            kind = "unread"
            detail = f"every run passes, but the logs of runs {differs} differ"
        else:
            kind = "idle only"
            detail = "every run passes with the same macro accesses and wrapper outputs"
        if draw is None:
            ok = kind == "caught"
            failures += not ok
            print(f"survivors: {name} (bad input, {filename}): {detail}: {kind}, {'as it must' if ok else 'FAILED: the check sees no difference'}")
            continue
        if kind == "idle only":
            aside["all"] += len(draw[0])
            aside["control"] += len(draw[1])
        numbers = ", ".join(str(n) for n in draw[0] + draw[1])
        print(f"survivors: {name} (draw {numbers}, {filename}): {detail}: {kind}")
    for group in ("all", "control"):
        share = caught[group] / (drawn[group] - aside[group])
        ok = share >= bars[group]
        failures += not ok
        print(f"survivors: {group}: {caught[group]} of {drawn[group] - aside[group]} caught with {aside[group]} idle-only "
              f"survivors set aside, {100 * share:.1f}% (at least {100 * bars[group]:.0f}%): {'pass' if ok else 'FAILED'}")
    print(f"survivors: {'passed' if not failures else 'FAILED'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
