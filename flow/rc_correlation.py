"""Sums flow/rc_correlation.tcl's rows by the nets' pin box width.

python3 flow/rc_correlation.py ROWS SPEF

ROWS is the Tcl script's output. The SPEF gives each sampled net's sum of
resistances, which is set against the platform's estimate of the same wire
(its length from the estimated capacitance at 0.173323 fF/um, times
0.0323151 kohm/um, setRC.tcl). Fails on a row it cannot read.
"""
import sys

CAP_PER_UM = 0.173323
RES_PER_UM = 32.3151  # ohm
BANDS = [(0, 5), (5, 20), (20, 50), (50, 100), (100, 10000)]


def main(rows_path, spef_path):
    rows = {}
    with open(rows_path) as rows_file:
        for line in rows_file:
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"rc_correlation: cannot read {line!r}")
            name, estimated, extracted, width = fields
            rows[name] = (float(estimated), float(extracted), int(width) / 1000.0)
    if not rows:
        sys.exit("rc_correlation: no rows")
    # SPEF: name map, then each *D_NET's *RES section
    index = {}
    resistance = {}
    net = None
    section = None
    with open(spef_path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    # SPEF escapes the dots of flat hierarchical names
                    plain = fields[1].replace("\\", "")
                    if plain in rows:
                        index[fields[0]] = plain
                    continue
                if not fields:
                    continue
                section = None
            if line.startswith("*D_NET"):
                net = index.get(line.split()[1])
                section = None
            elif line.startswith("*RES"):
                section = "res" if net else None
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"rc_correlation: cannot read resistor {line!r}")
                resistance[net] = resistance.get(net, 0.0) + float(fields[3])
    missing = [name for name in rows if name not in resistance]
    if missing:
        sys.exit(f"rc_correlation: {len(missing)} sampled nets have no resistors in the SPEF, such as {missing[0]}")
    print(f"{'box width um':>14} {'nets':>6} {'C est fF':>9} {'C ext fF':>9} {'C ratio':>8} {'R ratio':>8}")
    for low, high in BANDS:
        band = [name for name, row in rows.items() if low <= row[2] < high]
        if not band:
            continue
        cap_est = sum(rows[name][0] for name in band)
        cap_ext = sum(rows[name][1] for name in band)
        res_est = sum(rows[name][0] / CAP_PER_UM * RES_PER_UM for name in band)
        res_ext = sum(resistance[name] for name in band)
        print(f"{low:>6} to {high:<5} {len(band):>6} {cap_est:>9.1f} {cap_ext:>9.1f} {cap_ext / cap_est:>8.3f} {res_ext / res_est:>8.3f}")
    cap_est = sum(row[0] for row in rows.values())
    cap_ext = sum(row[1] for row in rows.values())
    print(f"{'all':>14} {len(rows):>6} {cap_est:>9.1f} {cap_ext:>9.1f} {cap_ext / cap_est:>8.3f}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
