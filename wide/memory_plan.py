"""Memory comparison of the wide derivative: SRAM accesses, energy and power on the workload."""

import argparse
import math
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram")
CELL_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef",
                        "sg13g2_stdcell.lef")
PERIOD_NS = 7.407
POWER_GOAL_MW = 72.3

# RELEASE 3.0 CALIBRATION
# Three 128 x 64 frames, the first without blending, in 26,029 cycles; 13.42 mW in the six SRAMs.
CALIBRATION_CYCLES = 26029
CALIBRATION_MEASURED_MW = 13.42
CONDITIONS = {
    "w": "A_MEN  & A_WEN  & !A_REN", "wr": "A_MEN  & A_WEN  & A_REN", "r": "A_MEN  & !A_WEN & A_REN",
    "nw": "!A_MEN  & A_WEN  & !A_REN", "nr": "!A_MEN & !A_WEN & A_REN", "nwr": "!A_MEN & A_WEN  & A_REN",
}

# PLAN OUTSIDE THE SRAMS
# Release 3.0's measure outside its SRAMs, and the allowance for growing from its core to (a)'s.
PLAN_REST_MW = 49.22
PLAN_DIE_MW = 1.5
RELEASE_3_0_CORE_MM2 = 2.573385

# RELEASE 4.0 MEASURE
# Sign-off's power check on the workload, layout of 051d98f, run at 887c25a.
MEASURED_TOTAL_MW = 56.85
MEASURED_SRAM_MW = 7.51

# (C') ADDITIONS
# Six rows of two 16-bit tail pixels and a second 64-bit read register on each of three macros,
# each bit a scan flop with a two-input select, and their power as the plan priced it.
PRIME_FLOPS = 6 * 2 * 16 + 3 * 64
PRIME_ADDED_MW = 0.6


def datasheet(macro):
    text = open(os.path.join(KIT, "doc", macro + ".txt"), encoding="latin-1").read()
    area = re.search(r"Area \(h x w\)\s*:\s*([\d.]+) x ([\d.]+)", text)
    energy = re.search(r"Total Typical Power\s*\|\s*\S+\s*\|\s*\S+\s*\|\s*([\d.e+-]+)", text)
    if not area or not energy:
        sys.exit(f"{macro}: datasheet area or typical energy not found")
    height, width = float(area.group(1)), float(area.group(2))
    return width, height, float(energy.group(1))


def cell_area_um2(cell):
    text = open(CELL_LEF, encoding="latin-1").read()
    size = re.search(r"MACRO " + cell + r"\n(?:(?!END " + cell + r").)*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    if not size:
        sys.exit(f"{cell}: no SIZE in {CELL_LEF}")
    return float(size.group(1)) * float(size.group(2))


def clock_energies(macro):
    text = open(os.path.join(KIT, "lib", macro + "_typ_1p20V_25C.lib"), encoding="latin-1").read()
    start = text.index("pin(A_CLK)")
    block = text[start:text.index("bus(A_DIN)", start)]
    found = dict(re.findall(r'when\s*:\s*"([^"]+)";\s*rise_power\("scalar"\)\{\s*values \(([\d.]+)\)', block))
    energies = {}
    for key, condition in CONDITIONS.items():
        if condition not in found:
            sys.exit(f"{macro}: no A_CLK energy for {condition}")
        energies[key] = float(found[condition])
    return energies


def duty_power_mw(energies, reads, writes, cycles, read_duty):
    """Sign-off's model: each A_CLK condition weighed by the product of the pin duties."""
    men, wen, ren = (reads + writes) / cycles, writes / cycles, read_duty
    picojoules = (men * wen * (1 - ren) * energies["w"] + men * wen * ren * energies["wr"]
                  + men * (1 - wen) * ren * energies["r"] + (1 - men) * wen * (1 - ren) * energies["nw"]
                  + (1 - men) * (1 - wen) * ren * energies["nr"] + (1 - men) * wen * ren * energies["nwr"])
    return picojoules / PERIOD_NS


def frame_accesses(organization, width, height):
    """Reads and writes of the line group and the previous-frame group in one frame, each counted once a word."""
    rows = height + 2
    if organization == "b":
        columns = width / 2
        line = (columns * (2 * rows - 3), columns * height)
        previous = (columns * (rows - 1), columns * height)
    else:
        columns = math.ceil(width / (2 if organization == "release 3.0" else 4))
        line = (columns * (4 * rows - 6), columns * height)
        previous = (columns * (2 * rows - 3), columns * height)
    return line, previous


# Macro, count, line-buffer macros, previous-frame macros, and the share of active slots with A_REN at 1:
# release 3.0 in odd slots, (a) in one slot of a word, (b) and (c) on every other edge.
ORGANIZATIONS = {
    "release 3.0": ("RM_IHPSG13_1P_1024x32_c2_bm_bist", 6, 4, 2, 0.5),
    "a": ("RM_IHPSG13_1P_1024x64_c2_bm_bist", 6, 4, 2, 0.25),
    "b": ("RM_IHPSG13_1P_2048x64_c2_bm_bist", 3, 2, 1, 0.5),
    "c": ("RM_IHPSG13_1P_2048x64_c2_bm_bist", 3, 2, 1, 0.5),
}


def workload(organization, width, height, frames, cycles, active):
    macro, count, line_macros, previous_macros, read_share = ORGANIZATIONS[organization]
    _, _, energy = datasheet(macro)
    energies = clock_energies(macro)
    (line_reads, line_writes), (previous_reads, previous_writes) = frame_accesses(organization, width, height)
    line_reads, line_writes = line_reads * frames, line_writes * frames
    previous_reads, previous_writes = previous_reads * (frames - 1), previous_writes * (frames - 1)
    accesses = line_reads + line_writes + previous_reads + previous_writes
    pixels = width * height * frames
    datasheet_mw = accesses * energy / (cycles * PERIOD_NS)
    read_duty = read_share * active
    model_mw = (line_macros * duty_power_mw(energies, line_reads / line_macros, line_writes / line_macros, cycles, read_duty)
                + previous_macros * duty_power_mw(energies, previous_reads / previous_macros,
                                                  previous_writes / previous_macros, cycles, read_duty))
    return accesses / pixels, accesses * energy / pixels, datasheet_mw, model_mw


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=int, default=2560)
    parser.add_argument("--height", type=int, default=16)
    parser.add_argument("--frames", type=int, default=3)
    parser.add_argument("--utilization", type=float, default=0.54)
    parser.add_argument("--cell-area-mm2", type=float, default=0.58)
    args = parser.parse_args()

    _, _, calibration_datasheet, calibration_model = workload("release 3.0", 128, 64, 3, CALIBRATION_CYCLES, 0.97)
    ratio = CALIBRATION_MEASURED_MW / calibration_datasheet
    pin_scale = CALIBRATION_MEASURED_MW / calibration_model
    cycles = args.frames * (args.height + 2) * (args.width + 2) + 600
    print(f"release 3.0: datasheet {calibration_datasheet:.2f} mW, sign-off model {calibration_model:.2f} mW, "
          f"measured {CALIBRATION_MEASURED_MW} mW, ratio {ratio:.3f}")
    print(f"workload: {args.frames} frames of {args.width} x {args.height}, about {cycles} cycles")
    print("organization | macro area um2 | core mm2 | accesses/pixel | pJ/pixel | datasheet x ratio mW | model with pins mW")
    rows = {}
    for organization, (macro, count, _, _, _) in ORGANIZATIONS.items():
        if organization == "release 3.0":
            continue
        width, height, _ = datasheet(macro)
        area = count * width * height
        core = (area / 1e6 + args.cell_area_mm2) / args.utilization
        per_pixel, energy, datasheet_mw, model_mw = workload(organization, args.width, args.height, args.frames, cycles, 0.97)
        rows[organization] = (core, datasheet_mw * ratio, model_mw * pin_scale)
        print(f"{organization} | {area:,.0f} | {core:.2f} | {per_pixel:.2f} | {energy:.0f} | {datasheet_mw * ratio:.1f} | "
              f"{model_mw * pin_scale:.1f}")

    # (c') is (c) with its tail registers
    prime_area = PRIME_FLOPS * (cell_area_um2("sg13g2_sdfrbpq_1") + cell_area_um2("sg13g2_mux2_1"))
    core, ratio_mw, model_mw = rows["c"]
    rows["c'"] = (core + prime_area / 1e6 / args.utilization, ratio_mw, model_mw)

    line = 0.95 * POWER_GOAL_MW
    measured_rest = MEASURED_TOTAL_MW - MEASURED_SRAM_MW
    measured_scale = MEASURED_SRAM_MW / rows["a"][2]
    print(f"release 4.0: measured {MEASURED_TOTAL_MW} mW, {MEASURED_SRAM_MW} mW in the SRAMs against the model's "
          f"{rows['a'][2]:.2f} mW for (a), scale {measured_scale:.3f}, rest {measured_rest:.2f} mW")
    print(f"(c') adds {PRIME_FLOPS} flops with selects, {prime_area:,.0f} um2 of cells and {PRIME_ADDED_MW} mW")
    print(f"rule's line: 95% of {POWER_GOAL_MW} mW = {line:.2f} mW")
    print("organization | core mm2 | planned mW (ratio method, release 3.0's rest) | "
          "SRAM mW (model x scale) | planned mW (release 4.0's measure) | within the line")
    for organization, (core, ratio_mw, model_mw) in rows.items():
        added = PRIME_ADDED_MW if organization == "c'" else 0.0
        planned = ratio_mw + PLAN_REST_MW + PLAN_DIE_MW + added
        sram = model_mw * measured_scale
        measured_plan = sram + measured_rest + added
        print(f"{organization} | {core:.2f} | {planned:.1f} | {sram:.2f} | {measured_plan:.2f} | "
              f"{'yes' if measured_plan <= line else 'no'}")
    core, _, model_mw = rows["c'"]
    headroom = line - model_mw * measured_scale - measured_rest
    print(f"(c') is {PRIME_ADDED_MW - headroom:.2f} mW over the line, and would be within it if its additions "
          f"cost under {headroom:.2f} mW; its core is {100 * (1 - core / rows['a'][0]):.1f}% smaller than (a)'s")

    # The measured rest is (a)'s, on (a)'s die
    credit = PLAN_DIE_MW * (rows["a"][0] - core) / (rows["a"][0] - RELEASE_3_0_CORE_MM2)
    print(f"at the plan's die allowance, (c')'s smaller core saves about {credit:.2f} mW: "
          f"{model_mw * measured_scale + measured_rest + PRIME_ADDED_MW - credit:.2f} mW, "
          f"{PRIME_ADDED_MW - headroom - credit:.2f} mW over the line")


if __name__ == "__main__":
    main()
