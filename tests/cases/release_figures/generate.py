# Sign-off records and check outputs for the release figures
import argparse
import json
import os

# The good tree holds every input that the table reads, with figures typed in from runs S10 and T15. The ECO
# columns repeat them with small changes. Each record is a release run's, in which the tops fail on their tool:
# rows. The bad tree drops one figure and two files, and its ECO slice record fails on a row without a tool:
# reason.
LEVELS = {
    "rpu_slice": {"setup": (20.6, 161.1, 225.5), "hold": (21.4, 13.9, 6.5), "shift_setup": (4480.0, 4611.1, 4675.5),
                  "clock_slew_ps": 46.31, "skew": {"core_clk": 35.7}, "drop": (0.66, 0.68), "power_mw": 59.47,
                  "synth_cells": 50305, "placed_cells": 53782, "hold_cells": 1918, "utilisation_pct": 53.01,
                  "die_area_um2": 28156.9, "drc_stock_markers": 19483, "nets": 54163},
    "rpu_top": {"setup": (43.8, 170.3, 240.0), "hold": (19.3, 16.2, 9.9), "shift_setup": (4300.2, 4433.6, 4510.6),
                "clock_slew_ps": 58.99, "skew": {"core_clk": 49.7, "axi_clk": 17.5}, "drop": (0.49, 0.58),
                "power_mw": 482.76, "synth_cells": 23584, "placed_cells": 30469, "hold_cells": 1879,
                "utilisation_pct": 78.02, "die_area_um2": 295499.2, "drc_stock_markers": 182103, "nets": 31647},
}
LEVELS["rpu_slice_eco"] = dict(LEVELS["rpu_slice"], placed_cells=56599, hold_cells=2457, utilisation_pct=54.2)
LEVELS["rpu_top_eco"] = dict(LEVELS["rpu_top"])
CORNERS = ("SS", "TT", "FF")
WELLS = "tool: the well item reports tapped n-wells as untapped; the project's own check stands in for it"


def item(name, text, status="pass"):
    return {"name": name, "status": status, "text": text}


def report(name, values, verdict):
    figures = {}
    for index, corner in enumerate(CORNERS):
        figures[f"setup_slack_func_{corner}_ns"] = values["setup"][index] / 1000
        figures[f"hold_slack_func_{corner}_ns"] = values["hold"][index] / 1000
        figures[f"setup_slack_shift_{corner}_ns"] = values["shift_setup"][index] / 1000
        figures[f"hold_slack_shift_{corner}_ns"] = values["hold"][index] / 1000
    for key in ("clock_slew_ps", "power_mw", "synth_cells", "placed_cells", "utilisation_pct", "die_area_um2",
                "drc_stock_markers"):
        figures[key] = values[key]
    figures.update(drc_violations=0, router_violations=0)

    slew = [item(f"slew/{mode}/{corner}", "0 pins over; worst output1/A 0.3100 ns (at most 0.32)")
            for mode in ("func", "shift") for corner in CORNERS]
    skew = [item(f"port_skew/func/{corner}/{clock}", f"{value / 1000:.6f} ns (at most 0.0625), u_reg/CLK")
            for clock, value in values["skew"].items() for corner in CORNERS]
    drop = [item(f"drop/{net}", f"{value} % (at most 2), 4 mV at wire1 (1.0, 1.0)")
            for net, value in zip(("VDD", "VSS"), values["drop"])]
    lvs = [item("shorts", "0 shorts"), item("opens", f"0 of {values['nets']} nets open")]
    checks = {"electrical": {"status": "pass", "items": slew}, "clocks": {"status": "pass", "items": skew},
              "ir": {"status": "pass", "items": drop}, "lvs": {"status": "pass", "items": lvs},
              "slack": {"status": "pass", "items": [item("setup/func/SS", "0.02 ns (at least 0)")]}}
    if name.startswith("rpu_top"):
        lvs.append(item("wells", "5448 n-wells reach no tap", "fail"))
        checks["lvs"]["status"] = "open"
    if verdict == "FAIL" and name.startswith("rpu_slice"):
        checks["slack"] = {"status": "open", "items": [item("setup/func/SS", "-0.003 ns (at least 0)", "fail")]}
    return {"name": name, "verdict": verdict, "release": True, "not_run": [], "figures": figures, "checks": checks}


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def flat_table(setup_slow):
    rows = [("func", "slow", setup_slow, 17.8), ("func", "fast", 240.0, 6.5), ("shift", "slow", 4072.9, 16.5),
            ("shift", "fast", 4363.9, 6.5)]
    lines = ["Flat timing of rpu_top with its eight rpu_slice instances, slack in ps", "",
             "mode   corner setup_wns    setup_tns  hold_wns     hold_tns unannotated check_setup result"]
    lines += [f"{mode:<6} {corner:<5} {setup:>10.1f} {0.0:>12.1f} {hold:>9.1f} {0.0:>12.1f} {0:>11} {0:>11} pass"
              for mode, corner, setup, hold in rows]
    return "\n".join(lines) + "\n"


def tree(root, bad):
    for name, values in LEVELS.items():
        verdict = "PASS"
        if name.startswith("rpu_top") or (bad and name == "rpu_slice_eco"):
            verdict = "FAIL"
        record = report(name, values, verdict)
        if bad and name == "rpu_top_eco":
            del record["figures"]["hold_slack_shift_FF_ns"]
        write(f"{root}/build/signoff/{name}/report.json", json.dumps(record, indent=1))
        cells = "".join(f"  HB4xp67_ASAP7_75t_R hold{index} (.A(n{index}), .Y(m{index}));\n"
                        for index in range(values["hold_cells"]))
        write(f"{root}/build/signoff/{name}/layout/final.v", f"module {name} ();\n{cells}endmodule\n")

    pending = f"rpu_top:lvs:wells  {WELLS}\nrpu_top_eco:lvs:wells  {WELLS}\n"
    if bad:
        pending += "rpu_slice_eco:slack:setup/func/SS  3 ps short after the patch\n"
    write(f"{root}/signoff/pending", pending)

    write(f"{root}/build/checks/slvt_share.txt",
          "level         cells     SLVT      LVT      RVT    share    left_out  share_all  result\n"
          "rpu_slice     53782     5998    12628    35156   11.15%      114558      9.85%  pass\n"
          "rpu_top       30469      930    12773    16766    3.05%      179455      1.55%  pass\n")
    write(f"{root}/build/checks/layout_figures.txt",
          "slice utilization 53.01%: cells and taps 7976.7 um2, macros 6460.6 um2, core 27235.0 um2\n"
          "channel u_slice_0 to u_slice_1: 9.984 um\nchannel u_slice_2 to u_slice_3: 10.032 um\n"
          "rpu_slice: 22 scan inputs, 22 scan outputs, longest chain 411 flops, 0 broken\n"
          "rpu_top: 194 scan inputs, 194 scan outputs, longest chain 424 flops, 0 broken\n")
    write(f"{root}/build/checks/flat_timing.txt", flat_table(20.6))
    if not bad:
        write(f"{root}/build/checks-eco/flat_timing.txt", flat_table(18.2))
    write(f"{root}/build/checks/well_taps.txt", "merged n-well pieces   5611\nwell-tap areas         34269\n"
          "untapped pieces        0\n\nPASS\n")
    write(f"{root}/build/checks/gate_idle.log", "gate-idle: 1110 gates, table in build/checks/gate_idle.txt\n"
          "gate-idle: every gate closed in the idle window, open whenever needed, and open in reset\n")
    write(f"{root}/build/power/idle_power.rpt", "ratio           7.76% of full load, limit 15%\nIDLE POWER PASS\n")
    if not bad:
        write(f"{root}/build/power-eco/idle_power.rpt", "ratio           8.01% of full load, limit 15%\nIDLE POWER PASS\n")
    write(f"{root}/build/scan/slice/shift.log", "SCAN PASS: 22 chains, 9035 flops, 410 to 411 a chain\n")
    write(f"{root}/build/scan/top/shift.log", "SCAN PASS: 194 chains, 79557 flops, 83 to 424 a chain\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    for kind in ("good", "bad"):
        tree(os.path.join(arguments.out, kind), kind == "bad")
        print(f"release-figures case: wrote {arguments.out}/{kind}")


if __name__ == "__main__":
    main()
