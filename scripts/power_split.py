#!/usr/bin/env python3
"""Splits the macro's function-mode power from the sign-off runs' instance
tables into logic, clock tree and memories, with the memories once as the
sign-off counts them and once at the specification's figures.

usage: power_split.py PARTITION_INSTANCES_TSV TOP_INSTANCES_TSV [IR_SHIFT_TXT ...]

The instance tables are each level's power/instances.tsv of a sign-off run
(function mode, typical corner, the bench's activity). The sign-off's power
figure of a level is the table's total plus the limit's fixed figure for each
memory (macro_mw) on top of the memory's own Liberty power; the
specification gives a memory's function-mode power as 1.8 mW for a 128x64
register file and 2.2 mW for a 256x64 SRAM (Requirements, Power). The clock
tree is the tree builder's buffers (clkbuf*); the flops' own clock pins stay
in logic. Each IR_SHIFT_TXT is an own IR check's shift report, whose estimate
line is quoted as it stands.
"""
import csv
import re
import sys

MEMORIES = {"fakeregfile_128x64": 1.8, "fakeram_256x64": 2.2}
PARTITION = "fec_port"
SIGNOFF_MACRO_MW = 1.8


def split(path):
    parts = {"logic": 0.0, "clock tree": 0.0, "memories": 0.0}
    memories = {}
    partitions = 0
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        sys.exit(f"{path}: no instances")
    for row in rows:
        try:
            watts = float(row["total_w"])
        except (KeyError, TypeError, ValueError):
            sys.exit(f"{path}: unreadable row {row}")
        cell = row["cell"]
        if cell == PARTITION:
            partitions += 1
        elif cell in MEMORIES:
            parts["memories"] += watts * 1e3
            memories[cell] = memories.get(cell, 0) + 1
        elif row["instance"].startswith("clkbuf"):
            parts["clock tree"] += watts * 1e3
        else:
            parts["logic"] += watts * 1e3
    return parts, memories, partitions


def main(partition_tsv, top_tsv, shift_reports):
    port, port_memories, _ = split(partition_tsv)
    top, top_memories, copies = split(top_tsv)
    if copies != 4:
        sys.exit(f"{top_tsv}: expected four partitions, found {copies}")
    lines = []
    header = f"{'':34}{'logic':>9}{'clock tree':>12}{'memories':>10}{'total':>9}   mW, function mode"
    lines.append(header)

    def row(name, parts, memories):
        total = sum(parts.values())
        lines.append(f"{name:34}{parts['logic']:9.1f}{parts['clock tree']:12.1f}{parts['memories']:10.1f}{total:9.1f}"
                     f"   ({', '.join(f'{n} {c}' for c, n in sorted(memories.items()))})")
        return total

    def with_memories(parts, memories, figure):
        out = dict(parts)
        out["memories"] = sum(n * figure(cell) for cell, n in memories.items())
        return out

    macro_memories = {cell: 4 * port_memories.get(cell, 0) + top_memories.get(cell, 0)
                      for cell in set(port_memories) | set(top_memories)}
    macro = {key: 4 * port[key] + top[key] for key in port}
    def sign(parts, memories):
        return dict(parts, memories=parts["memories"] + SIGNOFF_MACRO_MW * sum(memories.values()))

    def spec(parts, memories):
        return with_memories(parts, memories, lambda cell: MEMORIES[cell])

    lines.append("Memories at their Liberty power plus the limit's 1.8 mW each (the sign-off's figure):")
    row("  fec_port, one partition", sign(port, port_memories), port_memories)
    row("  crozon_fec, own cells", sign(top, top_memories), top_memories)
    row("  macro (four partitions and top)", sign(macro, macro_memories), macro_memories)
    lines.append("Memories at the specification's 1.8 mW (128x64) and 2.2 mW (256x64):")
    row("  fec_port, one partition", spec(port, port_memories), port_memories)
    row("  crozon_fec, own cells", spec(top, top_memories), top_memories)
    row("  macro (four partitions and top)", spec(macro, macro_memories), macro_memories)
    for report in shift_reports:
        found = [line.strip() for line in open(report) if re.search(r" shift estimate \(", line)]
        if len(found) != 1:
            sys.exit(f"{report}: no single shift estimate line")
        lines.append(f"Shift, own IR check: {found[0]}")
    print("\n".join(lines))


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit(__doc__.strip())
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
