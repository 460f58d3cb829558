#!/usr/bin/env python3
"""Fit each routing layer's wire capacitance and resistance per micron to a routed level's extraction.

usage: fit_layer_rc.py ROUTED.def NOMINAL.spef

The DEF gives every net's routed length on each layer and the SPEF its total wire
capacitance and the sum of its resistors; a least-squares fit over all nets gives the
capacitance and resistance per micron of each layer (the resistance takes the vias in
with the wire). The output is the Tcl settings of flow/config/kit.tcl: layer_capacitance,
and wire_capacitance and wire_resistance for the placement estimate, weighted by the
layers' share of the level's signal and clock wire. The layers' resistance is printed as
a comment only, since the routes' estimates count their vias apart.
"""
import re
import sys
from collections import defaultdict

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def routed_lengths(path):
    lengths = {}
    use = {}
    text = []

    def finish():
        if not text:
            return
        net = " ".join(text)
        name = re.match(r"-\s+(\S+)", net).group(1).replace("\\", "")
        kind = re.search(r"\+ USE (\w+)", net)
        kind = kind.group(1) if kind else "SIGNAL"
        if kind not in ("SIGNAL", "CLOCK"):
            return
        per_layer = defaultdict(float)
        for segment in re.split(r"(?:\+ ROUTED|\+ FIXED|NEW)\s+", net)[1:]:
            layer = segment.split()[0]
            x0 = y0 = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                x = x0 if x == "*" else int(x)
                y = y0 if y == "*" else int(y)
                if x0 is not None:
                    per_layer[layer] += abs(x - x0) + abs(y - y0)
                x0, y0 = x, y
        lengths[name] = per_layer
        use[name] = kind

    in_nets = False
    units = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                finish()
                break
            if not in_nets:
                continue
            if line.lstrip().startswith("- "):
                finish()
                text = [line.strip()]
            else:
                text.append(line.strip())
    if units is None or not lengths:
        sys.exit(f"fit_layer_rc: no units or no routed nets in {path}")
    for per_layer in lengths.values():
        for layer in per_layer:
            per_layer[layer] /= units
    return lengths, use


def wire_parasitics(path):
    names = {}
    totals = {}
    resistance = {}
    in_map = False
    in_res = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
                sys.exit(f"fit_layer_rc: {path} is not a nominal extraction in pF ({line.strip()})")
            if line.startswith("*R_UNIT") and line.split()[1:] != ["1", "OHM"]:
                sys.exit(f"fit_layer_rc: {path} does not give resistance in ohms ({line.strip()})")
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = re.match(r"(\*\d+) (\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                totals[net] = float(fields[2])
                resistance[net] = 0.0
                in_res = None
            elif line.startswith("*RES"):
                in_res = net
            elif line.startswith("*"):
                in_res = None
            elif in_res is not None and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"fit_layer_rc: unparsed resistor line in {path}: {line.strip()}")
                resistance[in_res] += float(fields[3])
    if not totals:
        sys.exit(f"fit_layer_rc: no nets in {path}")
    if not any(resistance.values()):
        sys.exit(f"fit_layer_rc: no resistors in {path}")
    return totals, resistance


def fit_per_layer(rows, values, what):
    fit, *_ = np.linalg.lstsq(rows, values, rcond=None)
    if np.any(fit <= 0):
        sys.exit(f"fit_layer_rc: a layer fitted to no {what}: {dict(zip(LAYERS, fit))}")
    return fit


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lengths, use = routed_lengths(sys.argv[1])
    totals, resistance = wire_parasitics(sys.argv[2])

    names = [name for name in lengths if name in totals]
    if len(names) < 0.9 * len(lengths):
        sys.exit(f"fit_layer_rc: only {len(names)} of {len(lengths)} routed nets found in the SPEF")
    rows = np.array([[lengths[name].get(layer, 0.0) for layer in LAYERS] for name in names])
    capacitance = np.array([totals[name] for name in names])
    ohms = np.array([resistance[name] for name in names])
    fit = fit_per_layer(rows, capacitance, "capacitance")
    # kilo-ohms per micron, as set_layer_rc takes them
    fit_r = fit_per_layer(rows, ohms, "resistance") / 1000.0
    large = capacitance > 0.05
    error = np.median(np.abs(rows[large] @ fit - capacitance[large]) / capacitance[large])
    long_nets = rows.sum(axis=1) > 500.0
    error_r = np.median(np.abs(rows[long_nets] @ fit_r * 1000.0 - ohms[long_nets]) / ohms[long_nets])

    share = {}
    share_r = {}
    for kind in ("SIGNAL", "CLOCK"):
        length = np.zeros(len(LAYERS))
        for name in names:
            if use[name] == kind:
                length += [lengths[name].get(layer, 0.0) for layer in LAYERS]
        share[kind] = float(length @ fit / length.sum())
        share_r[kind] = float(length @ fit_r / length.sum())

    print(f"# {len(names)} nets, median error {100 * error:.1f}% on the {int(large.sum())} nets over 50 fF, "
          f"resistance {100 * error_r:.1f}% on the {int(long_nets.sum())} nets over 500 um")
    print("set layer_capacitance {" + " ".join(f"{layer} {value:.4e}" for layer, value in zip(LAYERS, fit)) + "}")
    print(f"set wire_capacitance {{signal {share['SIGNAL']:.4e} clock {share['CLOCK']:.4e}}}")
    print("# layer resistance with vias: " + " ".join(f"{layer} {value:.4e}" for layer, value in zip(LAYERS, fit_r)))
    print(f"set wire_resistance {{signal {share_r['SIGNAL']:.4e} clock {share_r['CLOCK']:.4e}}}")


if __name__ == "__main__":
    main()
