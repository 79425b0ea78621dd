#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

GATE = re.compile(r"  rc_clock_gate (\w+) \(\s*\.clk\s*\(clk\),\s*\.enable\s*\((.*?)\),\s*"
                  r"\.test_enable\s*\((.*?)\),\s*\.gated_clk\s*\((\w+)\)\s*\);\n", re.S)

# set-up, task, expected verdict
RUNS = (
    ("lane_cover", "mutant", "PASS"),
    ("lane_cover", "broken", "FAIL"),
    ("lane_reset", "mutant", "PASS"),
    ("lane_reset", "short_reset", "FAIL"),
    ("drain_slot", "mutant", "PASS"),
    ("drain_slot", "other_slot", "FAIL"),
    ("issue_place", "polarity", "PASS"),
    ("issue_place", "offset", "PASS"),
    ("issue_place", "polarity_free_bus", "FAIL"),
    ("issue_place", "offset_free_bus", "FAIL"),
)


def once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"mutant_proofs: '{old.strip()}' is not found once in the RTL")
    return text.replace(old, new)


def renamed(text, old, new):
    return once(text, f"module {old} (", f"module {new} (")


# Each clock gate becomes the enable of its registers. The gate latches its
# enable while the clock is low, and every enable changes just after a rising
# edge, so a gated register loads exactly when its enable is high before it.
def enables(text):
    clocks = []

    def gate(match):
        _, enable, test_enable, clock = match.groups()
        clocks.append(clock)
        return f"  wire {clock}_enable = ({enable}) | ({test_enable});\n"

    text = GATE.sub(gate, text)
    for clock in clocks:
        text = once(text, f"always @(posedge {clock}) begin", f"always @(posedge clk) if ({clock}_enable) begin")
    return text


def lane_without_ram(lane):
    ram = re.search(r"  rc_band_ram u_band_ram \(.*?\);\n", lane, re.S).group(0)
    lane = once(lane, ram, """  assign ram_read = read;
  assign ram_read_address = read_address;
  assign ram_write = write_q;
  assign ram_write_address = write_address_q;
  assign ram_write_data = result;
  assign read_data = ram_read_data;
""")
    lane = once(lane, "  output [63:0] drain_word\n);", """  output [63:0] drain_word,
  output        ram_read,
  output  [5:0] ram_read_address,
  output        ram_write,
  output  [5:0] ram_write_address,
  output [63:0] ram_write_data,
  output [63:0] probe_valid,
  output        probe_stored_valid,
  output        probe_write,
  output        probe_drain,
  output        probe_forward,
  output [63:0] probe_last_write,
  output  [5:0] probe_write_address,
  output        probe_polarity,
  output [63:0] probe_cover,
  input  [63:0] ram_read_data
);""")
    body = lane.rstrip().rsplit("endmodule", 1)[0]
    return body + """  assign probe_valid = word_valid_q;
  assign probe_stored_valid = stored_valid_q;
  assign probe_write = write_q;
  assign probe_drain = drain_q;
  assign probe_forward = forward_q;
  assign probe_last_write = last_write_q;
  assign probe_write_address = write_address_q;
  assign probe_polarity = polarity_q;
  assign probe_cover = cover_q;

endmodule
"""


def copies(folder):
    rtl = ROOT / "rtl"
    lane = lane_without_ram(enables((rtl / "rc_slice_lane.v").read_text()))
    drain = enables((rtl / "rc_slice_drain.v").read_text())
    issue = (rtl / "rc_slice_issue.v").read_text()
    files = {}

    # coverage register of a lane
    cover_gate = "  wire cover_clk_enable = (comp_read) | (test_enable);\n"
    files["lane.v"] = renamed(lane, "rc_slice_lane", "lane")
    files["lane_cover_stuck.v"] = renamed(once(lane, cover_gate, "  wire cover_clk_enable = (comp_read) | (1'b1);\n"),
                                          "rc_slice_lane", "lane_cover_stuck")
    files["lane_cover_broken.v"] = renamed(once(lane, cover_gate, "  wire cover_clk_enable = (1'b0) | (test_enable);\n"),
                                           "rc_slice_lane", "lane_cover_broken")

    # write_q without its reset
    files["lane_write_unreset.v"] = renamed(once(lane, """    if (reset) begin
      write_q <= 1'b0;
      drain_q <= 1'b0;
    end else begin
      write_q <= comp_read;
      drain_q <= drain_read;
    end""", """    write_q <= comp_read;
    if (reset) begin
      drain_q <= 1'b0;
    end else begin
      drain_q <= drain_read;
    end"""), "rc_slice_lane", "lane_write_unreset")

    # a drain queue slot that loads every word of its bank
    enable = "(drain_valid[bank] && (loaded_q[2:0] == SLOT))"
    files["drain.v"] = renamed(drain, "rc_slice_drain", "drain")
    for name, number in (("drain_last_slot", 7), ("drain_other_slot", 6)):
        files[f"{name}.v"] = renamed(
            once(drain, enable, f"(drain_valid[bank] && ((loaded_q[2:0] == SLOT) || (bank == 3 && slot == {number})))"),
            "rc_slice_drain", name)

    # offset and polarity loaded in every cycle
    for name, line, anchor in (("issue_polarity", "place_polarity_q <= polarity_c8;", "place_offset_q <= offset;"),
                               ("issue_offset", "place_offset_q <= offset;", "place_enable_q <= enable_d;")):
        body = once(issue, f"      {line}\n", "")
        body = once(body, f"    if (place_start) begin\n      {anchor}",
                    f"    {line}\n    if (place_start) begin\n      {anchor}")
        files[f"{name}.v"] = renamed(body, "rc_slice_issue", name)
    files["rc_slice_issue.v"] = issue
    files["rc_params.vh"] = (rtl / "rc_params.vh").read_text()

    for name, text in files.items():
        (folder / name).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    arguments = parser.parse_args()

    folder = arguments.folder
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    copies(folder)
    for source in (*HERE.glob("*.sv"), *HERE.glob("*.sby")):
        shutil.copy(source, folder)

    failed = []
    for setup, task, expected in RUNS:
        log = folder / f"{setup}_{task}.log"
        with log.open("w") as output:
            subprocess.run(["sby", "-f", f"{setup}.sby", task], cwd=folder, stdout=output, stderr=subprocess.STDOUT)
        found = re.search(r"DONE \((PASS|FAIL)", log.read_text())
        verdict = found.group(1) if found else "ERROR"
        print(f"{setup} {task}: {verdict} (expected {expected})")
        if verdict != expected:
            failed.append(f"{setup} {task}")

    if failed:
        sys.exit(f"mutant_proofs: unexpected verdict in {', '.join(failed)}")


if __name__ == "__main__":
    main()
