#!/usr/bin/python3
# ============================================================================
# rc_correlation.py
# Layer RC fit and slack correlation from rc_correlation.tcl tables
# ============================================================================
import argparse
import csv
import json
import math
import os
import sys

import numpy

ROUTED_WORST = 200


def fail(message):
    print(f"rc_correlation: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    return path


# ============================================================================
# SPEF
# ============================================================================
# Each net's total capacitance (ground and coupling, as the D_NET line
# gives it) in fF and the sum of its resistors in ohm.
def read_spef(path):
    scale_c = {"FF": 1.0, "PF": 1e3}
    scale_r = {"OHM": 1.0, "KOHM": 1e3}
    names = {}
    nets = {}
    unit_c = unit_r = None
    section = None
    net = None
    with open(need(path)) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                unit_c = float(fields[1]) * scale_c[fields[2].upper()]
            elif key == "*R_UNIT":
                unit_r = float(fields[1]) * scale_r[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                if unit_c is None or unit_r is None:
                    fail(f"{path}:{number}: net before the units")
                name = names.get(fields[1], fields[1]).replace("\\", "")
                if len(fields) != 3:
                    fail(f"{path}:{number}: unparsed D_NET line")
                net = [float(fields[2]) * unit_c, 0.0, 0]
                nets[name] = net
                section = None
            elif key == "*RES":
                section = "res"
            elif key in ("*CONN", "*CAP"):
                section = None
            elif key == "*END":
                if net is None:
                    fail(f"{path}:{number}: *END outside a net")
                net = None
                section = None
            elif key.startswith("*") and section == "map" and len(fields) == 2:
                names[key] = fields[1]
            elif section == "res":
                if len(fields) != 4:
                    fail(f"{path}:{number}: unparsed resistor")
                net[1] += float(fields[3]) * unit_r
                net[2] += 1
            elif key.startswith("*") and section == "map":
                section = None
    if not nets:
        fail(f"{path}: no nets")
    return nets


# ============================================================================
# Tables of rc_correlation.tcl
# ============================================================================
def read_wires(path):
    nets = {}
    with open(need(path)) as table:
        for row in csv.DictReader(table):
            net = nets.setdefault(row["net"].replace("\\", ""),
                                  {"type": row["type"], "length": {}, "vias": {}})
            layer = row["layer"]
            if layer.startswith("V"):
                net["vias"][layer] = net["vias"].get(layer, 0) + int(row["vias"])
            elif layer:
                net["length"][layer] = net["length"].get(layer, 0.0) + float(row["length_um"])
    if not nets:
        fail(f"{path}: no nets")
    return nets


def read_slack(path):
    # worst path per endpoint: slack, startpoint arrival, endpoint arrival
    slack = {}
    with open(need(path)) as table:
        for row in csv.DictReader(table):
            values = (float(row["slack_ps"]), float(row["launch_ps"]), float(row["arrival_ps"]),
                      row["startpoint"])
            name = row["endpoint"]
            if name not in slack or values[0] < slack[name][0]:
                slack[name] = values
    if not slack:
        fail(f"{path}: no endpoints")
    return slack


def read_layer_rc(path):
    values = {}
    with open(need(path)) as table:
        for row in csv.DictReader(table):
            # ohm/m to ohm/um, F/m to fF/um
            values[row["layer"]] = (float(row["resistance_ohm_per_m"]) * 1e-6,
                                    float(row["capacitance_f_per_m"]) * 1e9)
    return values


# ============================================================================
# Fits
# ============================================================================
def least_squares(rows, targets, columns):
    matrix = numpy.array(rows, dtype=float)
    vector = numpy.array(targets, dtype=float)
    solution, _, rank, _ = numpy.linalg.lstsq(matrix, vector, rcond=None)
    if rank < len(columns):
        fail(f"fit over {', '.join(columns)} is rank deficient ({rank})")
    fitted = matrix @ solution
    residual = vector - fitted
    rms = math.sqrt(float(numpy.mean(residual ** 2)))
    total = float(numpy.sum((vector - vector.mean()) ** 2))
    r2 = 1.0 - float(numpy.sum(residual ** 2)) / total if total > 0 else float("nan")
    return dict(zip(columns, (float(v) for v in solution))), rms, float(vector.mean()), r2


def fit_nets(wires, extracted, kind, layers, cuts, minimum_length):
    nets = names_fit(wires, kind, minimum_length)
    if len(nets) < 2 * len(layers):
        fail(f"only {len(nets)} {kind.lower()} nets to fit {len(layers)} layers")
    used = [layer for layer in layers
            if sum(wires[n]["length"].get(layer, 0.0) for n in nets) > 0]
    cut_used = [cut for cut in cuts if sum(wires[n]["vias"].get(cut, 0) for n in nets) > 0]
    # capacitance: every layer, plus one value per via
    rows = [[wires[n]["length"].get(layer, 0.0) for layer in used]
            + [sum(wires[n]["vias"].values())] for n in nets]
    capacitance = least_squares(rows, [extracted[n][0] for n in nets], used + ["via"])
    # resistance: every layer and every cut layer
    rows = [[wires[n]["length"].get(layer, 0.0) for layer in used]
            + [wires[n]["vias"].get(cut, 0) for cut in cut_used] for n in nets]
    resistance = least_squares(rows, [extracted[n][1] for n in nets], used + cut_used)
    return len(nets), used, capacitance, resistance


def names_fit(wires, kind, minimum_length):
    return [name for name, net in wires.items()
            if net["type"] == kind and sum(net["length"].values()) >= minimum_length]


def single_layer(wires, extracted, kind, layers, share, minimum_length):
    # Nets with at least `share` of their wire on one layer: median C and R
    # per um of total length, a check on the fit that needs no model.
    per_layer = {layer: ([], []) for layer in layers}
    for name, net in wires.items():
        if net["type"] != kind or name not in extracted:
            continue
        total = sum(net["length"].values())
        if total < minimum_length:
            continue
        layer, length = max(net["length"].items(), key=lambda item: item[1])
        if layer in per_layer and length >= share * total:
            per_layer[layer][0].append(extracted[name][0] / total)
            per_layer[layer][1].append(extracted[name][1] / total)
    return {layer: (len(c), float(numpy.median(c)) if c else float("nan"),
                    float(numpy.median(r)) if r else float("nan"))
            for layer, (c, r) in per_layer.items()}


# ============================================================================
# Slack
# ============================================================================
# The slack difference splits into the required time (the capture clock)
# and the arrival (launch clock, or input delay, and the data path). Where
# both stages find the worst path from the same startpoint, the arrival
# splits again into launch and data path.
def correlation(routed, estimated, worst, check):
    ranked = sorted(routed, key=lambda name: routed[name][0])[:worst]
    missing = [name for name in ranked if name not in estimated]
    if missing:
        fail(f"{len(missing)} routed endpoints have no estimated slack, first {missing[0]}")
    sign = 1.0 if check == "setup" else -1.0

    def required(value):
        return value[2] + sign * value[0]

    difference = numpy.array([routed[n][0] - estimated[n][0] for n in ranked])
    capture = numpy.array([sign * (required(routed[n]) - required(estimated[n])) for n in ranked])
    arrival = difference - capture
    same = [n for n in ranked if routed[n][3] == estimated[n][3]]
    data = numpy.array([-sign * ((routed[n][2] - routed[n][1]) - (estimated[n][2] - estimated[n][1]))
                        for n in same])
    coefficient = float(numpy.corrcoef([routed[n][0] for n in ranked],
                                       [estimated[n][0] for n in ranked])[0, 1])
    estimated_worst = set(sorted(estimated, key=lambda name: estimated[name][0])[:worst])
    return {
        "endpoints": len(ranked),
        "routed_worst": routed[ranked[0]][0],
        "estimated_worst": min(value[0] for value in estimated.values()),
        "mean_ps": float(difference.mean()),
        "std_ps": float(difference.std(ddof=1)),
        "capture_mean_ps": float(capture.mean()),
        "capture_std_ps": float(capture.std(ddof=1)),
        "arrival_mean_ps": float(arrival.mean()),
        "arrival_std_ps": float(arrival.std(ddof=1)),
        "same_startpoint": len(same),
        "data_mean_ps": float(data.mean()) if len(same) > 1 else float("nan"),
        "data_std_ps": float(data.std(ddof=1)) if len(same) > 1 else float("nan"),
        "correlation": coefficient,
        "common": len(estimated_worst.intersection(ranked)),
    }


# ============================================================================
# Report
# ============================================================================
def main():
    parser = argparse.ArgumentParser(
        description="Fit layer RC to the extraction and compare global-route slack with routed slack")
    parser.add_argument("folder", help="RC_OUT parent: route/ and grt/ beneath it")
    parser.add_argument("--spef", required=True, help="the extraction of 5_2_route.odb")
    parser.add_argument("--estimates", nargs="*", default=["grt"],
                        help="folders of global-route runs to correlate")
    parser.add_argument("--minimum-length", type=float, default=5.0,
                        help="shortest net in the fit, um")
    parser.add_argument("--pool", nargs="*", default=[], metavar="FOLDER:SPEF",
                        help="other levels whose routed nets join the fit")
    parser.add_argument("--report", default="rc_correlation",
                        help="base name of the .rpt and .json written in FOLDER")
    arguments = parser.parse_args()

    folder = arguments.folder
    levels = [(folder, arguments.spef)]
    for item in arguments.pool:
        if ":" not in item:
            fail(f"--pool {item}: expected FOLDER:SPEF")
        levels.append(tuple(item.split(":", 1)))
    extracted = {}
    routed = {}
    for number, (level, spef) in enumerate(levels):
        level_extracted = read_spef(spef)
        level_routed = read_wires(os.path.join(level, "route", "wires_route.csv"))
        unread = [name for name in level_routed if name not in level_extracted]
        if unread:
            fail(f"{len(unread)} routed nets have no parasitics in {spef}, first {unread[0]}")
        if number == 0:
            level_nets = (level_extracted, level_routed)
        # pooled levels' nets are told apart by the level's number
        extracted.update(((number, name), value) for name, value in level_extracted.items())
        routed.update(((number, name), value) for name, value in level_routed.items())
    platform = read_layer_rc(os.path.join(folder, "grt", "layer_rc_grt.csv"))

    layers = sorted({layer for net in routed.values() for layer in net["length"]})
    cuts = sorted({cut for net in routed.values() for cut in net["vias"]})
    result = {"layers": layers, "fits": {}, "single_layer": {}, "estimates": {}}
    lines = []

    for kind in ("SIGNAL", "CLOCK"):
        count, used, capacitance, resistance = fit_nets(
            routed, extracted, kind, layers, cuts, arguments.minimum_length)
        c_values, c_rms, c_mean, c_r2 = capacitance
        r_values, r_rms, r_mean, r_r2 = resistance
        result["fits"][kind] = {"nets": count, "capacitance_ff_per_um": c_values,
                                "c_rms_ff": c_rms, "c_mean_ff": c_mean, "c_r2": c_r2,
                                "resistance_ohm_per_um": r_values,
                                "r_rms_ohm": r_rms, "r_mean_ohm": r_mean, "r_r2": r_r2}
        lines.append(f"{kind.lower()} nets: {count} of at least {arguments.minimum_length} um")
        lines.append(f"  capacitance residual {c_rms:.3f} fF rms (mean net {c_mean:.3f} fF, R2 {c_r2:.4f})")
        lines.append(f"  resistance residual {r_rms:.1f} ohm rms (mean net {r_mean:.1f} ohm, R2 {r_r2:.4f})")
        lines.append(f"  {'layer':6} {'C fit':>8} {'C plat':>8} {'R fit':>8} {'R plat':>8}  (fF/um, ohm/um)")
        for layer in used:
            plat_r, plat_c = platform.get(layer, (float("nan"), float("nan")))
            lines.append(f"  {layer:6} {c_values[layer]:8.4f} {plat_c:8.4f} "
                         f"{r_values[layer]:8.2f} {plat_r:8.2f}")
        names = names_fit(routed, kind, arguments.minimum_length)
        via_resistance = sum(r_values[cut] * routed[n]["vias"].get(cut, 0)
                             for n in names for cut in r_values if cut.startswith("V"))
        via_share = via_resistance / sum(extracted[n][1] for n in names)
        result["fits"][kind]["via_share"] = via_share
        lines.append(f"  vias carry {100 * via_share:.1f}% of the extracted resistance")
        lines.append(f"  via C {c_values['via']:.4f} fF; " +
                     ", ".join(f"{cut} {r_values[cut]:.1f}" for cut in cuts if cut in r_values) +
                     " ohm per via")
        length = sum(sum(routed[n]["length"].values()) for n in names)
        effective = (sum(extracted[n][0] for n in names) / length,
                     sum(extracted[n][1] for n in names) / length)
        result["fits"][kind]["effective"] = effective
        lines.append(f"  all {kind.lower()} nets, extraction over routed length: "
                     f"{effective[0]:.4f} fF/um, {effective[1]:.2f} ohm/um (vias included)")
        single = single_layer(routed, extracted, kind, used, 0.8, 20.0)
        result["single_layer"][kind] = single
        lines.append("  nets of 20 um or more with 80% on one layer (count, median fF/um, ohm/um):")
        for layer, (number, c_median, r_median) in single.items():
            lines.append(f"    {layer:6} {number:6d} {c_median:8.4f} {r_median:8.2f}")

    extracted, routed = level_nets
    for estimate in arguments.estimates:
        base = os.path.join(folder, estimate)
        guides = read_wires(os.path.join(base, "wires_grt.csv"))
        estimated = read_spef(os.path.join(base, "estimate_slow.spef"))
        record = {}

        # guide length against routed length, per layer and per net
        common = [n for n in routed if n in guides and n in estimated]
        record["nets"] = len(common)
        per_layer = {}
        for layer in layers:
            routed_total = sum(routed[n]["length"].get(layer, 0.0) for n in common)
            guide_total = sum(guides[n]["length"].get(layer, 0.0) for n in common)
            per_layer[layer] = (routed_total, guide_total)
        record["length_per_layer_um"] = per_layer
        ratios = numpy.array([sum(guides[n]["length"].values()) / sum(routed[n]["length"].values())
                              for n in common if sum(routed[n]["length"].values()) >= 20.0])
        record["net_length_ratio"] = {"nets": int(ratios.size), "median": float(numpy.median(ratios)),
                                      "p10": float(numpy.percentile(ratios, 10)),
                                      "p90": float(numpy.percentile(ratios, 90))}
        # estimated against extracted parasitics, per net
        for kind in ("SIGNAL", "CLOCK"):
            names = [n for n in common if routed[n]["type"] == kind
                     and sum(routed[n]["length"].values()) >= arguments.minimum_length]
            c_ratio = numpy.array([estimated[n][0] / extracted[n][0] for n in names
                                   if extracted[n][0] > 0])
            r_ratio = numpy.array([estimated[n][1] / extracted[n][1] for n in names
                                   if extracted[n][1] > 0])
            c_sum = sum(estimated[n][0] for n in names) / sum(extracted[n][0] for n in names)
            r_sum = sum(estimated[n][1] for n in names) / sum(extracted[n][1] for n in names)
            lengths = numpy.array([sum(guides[n]["length"].values()) / sum(routed[n]["length"].values())
                                   for n in names])
            record[kind] = {"nets": len(names), "c_total_ratio": c_sum, "r_total_ratio": r_sum,
                            "c_median_ratio": float(numpy.median(c_ratio)),
                            "r_median_ratio": float(numpy.median(r_ratio)),
                            "c_p10": float(numpy.percentile(c_ratio, 10)),
                            "c_p90": float(numpy.percentile(c_ratio, 90)),
                            "r_p10": float(numpy.percentile(r_ratio, 10)),
                            "r_p90": float(numpy.percentile(r_ratio, 90)),
                            "length_total_ratio": float(
                                sum(sum(guides[n]["length"].values()) for n in names)
                                / sum(sum(routed[n]["length"].values()) for n in names)),
                            "length_median_ratio": float(numpy.median(lengths))}
        # slack
        for check in ("setup", "hold"):
            record[check] = correlation(read_slack(os.path.join(folder, "route", f"slack_{check}.csv")),
                                        read_slack(os.path.join(base, f"slack_{check}.csv")),
                                        ROUTED_WORST, check)
        result["estimates"][estimate] = record

        lines.append(f"estimate {estimate}: {record['nets']} nets in both")
        lines.append(f"  {'layer':6} {'routed um':>11} {'guide um':>11} {'guide/routed':>12}")
        for layer, (routed_total, guide_total) in per_layer.items():
            ratio = guide_total / routed_total if routed_total else float("nan")
            lines.append(f"  {layer:6} {routed_total:11.0f} {guide_total:11.0f} {ratio:12.3f}")
        ratio = record["net_length_ratio"]
        lines.append(f"  guide/routed length per net of 20 um or more: median {ratio['median']:.3f}, "
                     f"10% {ratio['p10']:.3f}, 90% {ratio['p90']:.3f} ({ratio['nets']} nets)")
        for kind in ("SIGNAL", "CLOCK"):
            item = record[kind]
            lines.append(f"  {kind.lower()} estimate/extraction: C total {item['c_total_ratio']:.3f} "
                         f"median {item['c_median_ratio']:.3f} (10% {item['c_p10']:.3f}, 90% {item['c_p90']:.3f}), "
                         f"R total {item['r_total_ratio']:.3f} median {item['r_median_ratio']:.3f} "
                         f"(10% {item['r_p10']:.3f}, 90% {item['r_p90']:.3f}); guide/routed length "
                         f"total {item['length_total_ratio']:.3f} median {item['length_median_ratio']:.3f} "
                         f"({item['nets']} nets)")
        for check in ("setup", "hold"):
            item = record[check]
            lines.append(f"  {check}: worst {ROUTED_WORST} routed endpoints, routed minus estimate "
                         f"{item['mean_ps']:+.1f} ps mean, {item['std_ps']:.1f} ps std, "
                         f"correlation {item['correlation']:.3f}, {item['common']} in the estimate's "
                         f"worst {ROUTED_WORST} (worst routed {item['routed_worst']:+.1f}, "
                         f"estimate {item['estimated_worst']:+.1f} ps)")
            lines.append(f"    capture side {item['capture_mean_ps']:+.1f} ps mean, {item['capture_std_ps']:.1f} ps std; "
                         f"arrival side {item['arrival_mean_ps']:+.1f} ps mean, {item['arrival_std_ps']:.1f} ps std; "
                         f"data path alone {item['data_mean_ps']:+.1f} ps mean, {item['data_std_ps']:.1f} ps std "
                         f"on {item['same_startpoint']} endpoints with the same startpoint")

    with open(os.path.join(folder, arguments.report + ".json"), "w") as output:
        json.dump(result, output, indent=1)
    with open(os.path.join(folder, arguments.report + ".rpt"), "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
