#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

LIMIT = 4

parser = argparse.ArgumentParser(
    description="Show that the RTL asserts the read latency on every read and that the bench passed with it.")
parser.add_argument("--rtl", default="rtl", help="folder of the RTL")
parser.add_argument("logs", nargs="+", help="bench logs")
args = parser.parse_args()

failures = []


def assertion(path, name):
    text = pathlib.Path(path).read_text()
    found = re.search(rf"\b{name}\s*:\s*assert\s+property\s*\((.*?)\);", text, re.S)
    if not found:
        failures.append(f"{path}: no assertion {name}")
        return text, ""
    return text, re.sub(r"\s+", " ", found.group(1))


# decision register to capture register, in the FIFO
fifo_path = f"{args.rtl}/deskew_fifo.sv"
fifo_text, read_to_fill = assertion(fifo_path, "read_to_fill")
if not re.search(r"\bread_valid\s*<=\s*read_decide\s*;", fifo_text):
    failures.append(f"{fifo_path}: read_valid is no longer the read decision register")
fill_cycles = None
if read_to_fill:
    past = re.search(r"\$past\(\s*read_valid\s*,\s*(\d+)\s*\)", read_to_fill)
    if past and re.search(r"\|\|\s*fill_valid\s*$", read_to_fill):
        fill_cycles = int(past.group(1))
    else:
        failures.append(f"{fifo_path}: read_to_fill does not tie read_valid to fill_valid")

# capture register to head queue entry, one cycle
queue_path = f"{args.rtl}/head_queue.sv"
_, fill_held = assertion(queue_path, "fill_held")
if fill_held and not re.search(r"!\$past\(\s*rst_n\s*&&\s*fill_valid\b[^)]*\)\s*\|\|\s*\(\s*head_valid\b",
                               fill_held):
    failures.append(f"{queue_path}: fill_held does not tie fill_valid to head_valid one cycle later")

if fill_cycles is not None and fill_held:
    cycles = fill_cycles + 1
    verdict = "PASS" if cycles <= LIMIT else "FAIL"
    print(f"{verdict}  read decision to head queue entry, asserted on every read: {cycles} cycles (<= {LIMIT})")
    if verdict == "FAIL":
        failures.append(f"read latency of {cycles} cycles")

# bench runs; an assertion failure names the assertion's scope
for log in args.logs:
    path = pathlib.Path(log)
    if not path.is_file():
        failures.append(f"{log}: no bench log")
        continue
    text = path.read_text(errors="replace")
    named = [line for line in text.splitlines() if re.search(r"\b(read_to_fill|fill_held)\b", line)]
    if named:
        failures.append(f"{log}: {named[0].strip()}")
    elif not re.search(r"^BENCH PASS$", text, re.M):
        failures.append(f"{log}: no BENCH PASS line")
    else:
        print(f"PASS  bench run with the read latency assertions: {log}")

for failure in failures:
    print(f"FAIL  {failure}")
sys.exit(1 if failures else 0)
