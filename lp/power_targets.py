#!/usr/bin/env python3
"""The low-power derivative's power targets, from the TSVs of lp/power_tables.py.

Usage: power_targets.py SUSTAINED.tsv SENSOR.tsv BASE LABEL

Each TSV compares BASE (release 3.0) with LABEL (the derivative) on one run. On the sensor-rate run, the SRAMs
with their gates and chains must fall by at least 80% of what the counted idle edges predict, and the total
must be at least 10% below the base's; on the sustained run the total must not be above the base's.
"""
import csv
import sys


def read(path):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["run", "table", "row", "quantity", "value"]:
            sys.exit(f"POWER TARGETS FAIL: {path} has no table header")
        for line in reader:
            if len(line) != 5:
                sys.exit(f"POWER TARGETS FAIL: {path}: unparsed line {line}")
            rows[tuple(line[:4])] = line[4]
    return rows


def value(rows, path, key):
    if key not in rows:
        sys.exit(f"POWER TARGETS FAIL: {path} has no {' / '.join(key)}")
    try:
        return float(rows[key])
    except ValueError:
        sys.exit(f"POWER TARGETS FAIL: {path}: {' / '.join(key)} is not a number")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    sustained_path, sensor_path, base, label = sys.argv[1:]
    sustained = read(sustained_path)
    sensor = read(sensor_path)
    pair = f"{base} to {label}"
    results = []

    srams = sorted({key[2] for key in sensor if key[:2] == (pair, "saving") and key[2].startswith("u_sram_")})
    if len(srams) != 9:
        sys.exit(f"POWER TARGETS FAIL: {sensor_path} has {len(srams)} SRAM rows for {pair}, 9 expected")
    measured = sum(value(sensor, sensor_path, (pair, "saving", sram, "measured_drop")) for sram in srams)
    predicted = sum(value(sensor, sensor_path, (pair, "saving", sram, "predicted")) for sram in srams)
    results.append((measured >= 0.8 * predicted,
                    f"sensor-rate run: SRAMs, gates and chains fall by {measured:.2f} mW, "
                    f"{100 * measured / predicted:.1f}% of the {predicted:.2f} mW that the idle edges predict (at least 80%)"))

    base_total = value(sensor, sensor_path, (base, "totals", "total", "mW"))
    total = value(sensor, sensor_path, (label, "totals", "total", "mW"))
    results.append((total <= 0.9 * base_total,
                    f"sensor-rate run: total {total:.2f} mW against {base_total:.2f} mW, "
                    f"{100 * (1 - total / base_total):.1f}% lower (at least 10%)"))

    base_total = value(sustained, sustained_path, (base, "totals", "total", "mW"))
    total = value(sustained, sustained_path, (label, "totals", "total", "mW"))
    results.append((total <= base_total,
                    f"sustained run: total {total:.2f} mW against {base_total:.2f} mW (not above)"))

    for passed, text in results:
        print(("PASS " if passed else "FAIL ") + text)
    if all(passed for passed, _ in results):
        print("POWER TARGETS PASS")
    else:
        print("POWER TARGETS FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
