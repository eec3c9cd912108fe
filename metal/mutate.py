#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser(description="Write a copy of an RTL file with one mutant of a list applied.")
parser.add_argument("mutants", help="list of mutants: name, text and replacement, separated by tabs")
parser.add_argument("name", nargs="?", help="the mutant to apply; without it the names are listed")
parser.add_argument("source", nargs="?", help="RTL file")
parser.add_argument("copy", nargs="?", help="mutated copy to write")
args = parser.parse_args()

mutants = {}
for number, line in enumerate(open(args.mutants), 1):
    line = line.rstrip("\n")
    if not line or line.startswith("#"):
        continue
    fields = line.split("\t")
    if len(fields) != 3 or fields[0] in mutants:
        sys.exit(f"{args.mutants}:{number}: line not understood")
    mutants[fields[0]] = (fields[1], fields[2].replace("\\n", "\n"))

if args.name is None:
    print("\n".join(mutants))
    sys.exit(0)
if args.name not in mutants or args.copy is None:
    sys.exit(f"no mutant {args.name}, or no source and copy given")
text, replacement = mutants[args.name]
source = open(args.source).read()
if source.count(text) != 1:
    sys.exit(f"{args.name}: its text occurs {source.count(text)} times in {args.source}")
open(args.copy, "w").write(source.replace(text, replacement))
