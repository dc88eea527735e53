"""Routed parasitics for an ECO session, with the changed nets estimated.

Usage: eco_spef.py ROUTED.spef NETS.txt ESTIMATE.spef OUT.spef

ROUTED.spef is sign-off's extraction of the source database. NETS.txt holds
one net name a line: the nets that earlier ECO sessions changed. ESTIMATE.spef
is OpenROAD's placement estimate of every net (estimate_parasitics -placement
-spef_file). OUT.spef is the routed file without the changed nets' *D_NET
sections, followed by those nets' sections from the estimate, with the
estimate's name map written out and its units scaled to the routed file's.
One file carries both, because a second read_spef drops what the first
annotated.

The script fails when either file has no *D_NET section, when a unit is
unknown, or when a changed net is in neither file, and prints how many nets
came from each.
"""
import re
import sys

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
REFERENCE = re.compile(r"\*(\d+)(?=[:\s]|$)")


def plain(name):
    return name.replace("\\", "")


def unit(line):
    _, scale, name = line.split()[:3]
    if name.upper() not in UNITS:
        sys.exit(f"eco_spef: unknown unit in '{line.strip()}'")
    return float(scale) * UNITS[name.upper()]


def sections(path, keep):
    """Yield (kind, text) pieces of a SPEF: 'head' lines before the first
    *D_NET, then ('net', name, lines) for each section. keep(name) decides
    which sections are read in full."""
    names = {}
    units = {}
    in_map = False
    head = []
    current = None
    count = 0
    with open(path) as spef:
        for line in spef:
            if current is not None:
                if current[1] is not None:
                    current[1].append(line)
                if line.startswith("*END"):
                    yield "net", current[0], current[1]
                    current = None
                continue
            if line.startswith("*D_NET"):
                count += 1
                reference = line.split()[1]
                key = reference[1:] if reference[1:].isdigit() else None
                name = plain(names[key]) if key is not None and key in names else plain(reference)
                current = (name, [line] if keep(name) else None)
                if count == 1:
                    yield "head", (head, names, units), None
                continue
            if count:
                continue
            head.append(line)
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                parts = line.split(None, 1)
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0][1:]] = parts[1].strip()
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*C_UNIT"):
                units["C"] = unit(line)
            elif line.startswith("*R_UNIT"):
                units["R"] = unit(line)
    if current is not None:
        sys.exit(f"eco_spef: {path} ends inside a *D_NET section")
    if not count:
        sys.exit(f"eco_spef: {path} has no *D_NET section")


def rewrite(lines, names, c_scale, r_scale):
    """Write out name map references and scale capacitance and resistance."""
    out = []
    mode = None
    for line in lines:
        line = REFERENCE.sub(lambda m: names.get(m.group(1), m.group(0)), line)
        words = line.split()
        if not words:
            out.append(line)
            continue
        if words[0] in ("*CONN", "*CAP", "*RES", "*END"):
            mode = words[0]
            out.append(line)
            continue
        if words[0] == "*D_NET":
            words[2] = f"{float(words[2]) * c_scale:.6g}"
        elif mode == "*CONN":
            for i, word in enumerate(words[:-1]):
                if word == "*L":
                    words[i + 1] = f"{float(words[i + 1]) * c_scale:.6g}"
        elif mode == "*CAP":
            words[-1] = f"{float(words[-1]) * c_scale:.6g}"
        elif mode == "*RES":
            words[-1] = f"{float(words[-1]) * r_scale:.6g}"
        out.append(" ".join(words) + "\n")
    return out


def main():
    routed, listing, estimate, out = sys.argv[1:5]
    with open(listing) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    from_routed = set()
    kept = 0
    with open(out, "w") as copy:
        routed_units = None
        for kind, value, lines in sections(routed, lambda name: name not in wanted):
            if kind == "head":
                head, _, routed_units = value
                copy.writelines(head)
                continue
            if lines is None:
                from_routed.add(value)
            else:
                kept += 1
                copy.writelines(lines)
        if not routed_units or set(routed_units) != {"C", "R"}:
            sys.exit(f"eco_spef: {routed} gives no *C_UNIT or *R_UNIT")
        estimated = set()
        scales = None
        names = {}
        for kind, value, lines in sections(estimate, lambda name: name in wanted):
            if kind == "head":
                _, names, units = value
                if set(units) != {"C", "R"}:
                    sys.exit(f"eco_spef: {estimate} gives no *C_UNIT or *R_UNIT")
                scales = (units["C"] / routed_units["C"], units["R"] / routed_units["R"])
                continue
            if lines is not None:
                copy.writelines(rewrite(lines, names, *scales))
                estimated.add(value)
    missing = wanted - estimated - from_routed
    if missing:
        sys.exit(f"eco_spef: {len(missing)} changed nets are in neither file, "
                 f"for example {sorted(missing)[0]}")
    print(f"eco_spef: {kept} routed nets kept; {len(estimated)} changed nets estimated "
          f"({len(from_routed)} of them left out of the routed file, "
          f"{len(estimated - from_routed)} new); "
          f"{len(from_routed - estimated)} changed nets dropped with no estimate")


if __name__ == "__main__":
    main()
