#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# count_instances.py: placed instances of a layout by kind
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# ============================================================================
# Kinds
# ============================================================================

# First match wins: (kind, pattern on the master, pattern on the name)
KINDS = [
    ("macros",                 r"^fakeram",               None),
    ("fillers and decaps",     r"^(FILLER|DECAP)",        None),
    ("taps and end caps",      r"^TAPCELL",               None),
    ("clock gates",            r"^ICG",                   None),
    ("flops",                  r"^(SDF|DFF)",             None),
    ("lockup latches",         r"^DLL",                   None),
    ("clock-tree buffers",     None,                      r"^(clkbuf_|clock_macro_buffer_|clock_balance_buffer_)"),
    ("hold buffers",           None,                      r"^hold(_port_)?\d+$"),
    ("scan-enable buffers",    None,                      r"^scan_enable_buffer_"),
    ("other repair buffers",   None,                      r"^(rebuffer|input|output|load_slew|split|wire|max_cap|max_length)\d+$"),
    ("logic",                  r".",                      None),
]

ORDER = [kind for kind, _, _ in KINDS if kind != "fillers and decaps"]


def kind_of(name, master):
    for kind, master_pattern, name_pattern in KINDS:
        if master_pattern and re.search(master_pattern, master):
            return kind
        if name_pattern and re.search(name_pattern, name):
            return kind
    raise ValueError(f"no kind for {name} ({master})")


# ============================================================================
# DEF components
# ============================================================================

def read_components(path):
    components = []
    inside = False
    expected = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
            expected = int(line.split()[1])
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                components.append((match.group(1).replace("\\", ""), match.group(2)))
    if expected is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    if len(components) != expected:
        raise ValueError(f"{path}: read {len(components)} components, the section says {expected}")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()

    try:
        components = read_components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"count_instances: {error}", file=sys.stderr)
        return 1
    counts = Counter(kind_of(name, master) for name, master in components)

    placed = sum(counts[kind] for kind in ORDER)
    print(f"{'kind':<24} {'instances':>10} {'share':>7}")
    for kind in ORDER:
        print(f"{kind:<24} {counts[kind]:>10,} {100.0 * counts[kind] / placed:>6.1f}%")
    print(f"{'placed instances':<24} {placed:>10,}")
    print(f"{'fillers and decaps':<24} {counts['fillers and decaps']:>10,}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
