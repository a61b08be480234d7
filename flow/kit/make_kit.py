#!/usr/bin/env python3
"""Write the ASAP7 set-up and cell lists of the flow into a build folder."""

import argparse
import fnmatch
import gzip
import os
import re
import shutil
import sys

CORNERS = ("SS", "TT", "FF")
FLAVOURS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
MACROS = ("fakeram7_2048x39", "fakeram_256x64")

# Cells the platform bars, plus flops that have no scan twin or need an
# asynchronous reset, negative-edge flops and latches.
BARRED = [
    "*x1p*_ASAP7*",
    "*xp*_ASAP7*",
    "DFFHQx4_*",
    "DFFLQx4_*",
    "DFFLQN*",
    "DFFASRHQN*",
    "SDFL*",
    "DHL*",
    "DLL*",
]

# Synthesis also leaves scan flops and clock gates to the flow and the RTL.
SYNTH_ONLY_BARRED = ["SDFH*", "ICG*"]


def tcl_list(items):
    return "[list \\\n    " + " \\\n    ".join(items) + "]" if items else "{}"


def liberty_file(lib_dir, family, flavour, corner):
    pattern = f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_*.lib*"
    found = sorted(f for f in os.listdir(lib_dir) if fnmatch.fnmatch(f, pattern))
    # The 250407 RVT FF view is a later fix of one family only; take the
    # release that every flavour shares.
    shared = [f for f in found if re.search(r"_(2111|2201)\d\d\.lib", f)]
    if len(shared) != 1:
        sys.exit(f"make_kit: expected one {pattern} in {lib_dir}, found {found}")
    return os.path.join(lib_dir, shared[0])


def unpack(source, target_dir):
    name = os.path.basename(source)
    if name.endswith(".gz"):
        name = name[:-3]
    target = os.path.join(target_dir, name)
    if not os.path.exists(target) or os.path.getmtime(target) < os.path.getmtime(source):
        opener = gzip.open if source.endswith(".gz") else open
        with opener(source, "rb") as src, open(target + ".tmp", "wb") as dst:
            shutil.copyfileobj(src, dst)
        os.replace(target + ".tmp", target)
    return target


def cell_names(path):
    with open(path, errors="replace") as handle:
        return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", handle.read(), re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()

    platform = os.path.abspath(args.platform)
    out = os.path.abspath(args.out)
    lib_out = os.path.join(out, "lib")
    os.makedirs(lib_out, exist_ok=True)
    lib_dir = os.path.join(platform, "lib", "NLDM")
    lef_dir = os.path.join(platform, "lef")

    # liberty per corner and flavour
    libs = {}
    cells = {}
    for flavour, tag in FLAVOURS.items():
        for corner in CORNERS:
            files = [unpack(liberty_file(lib_dir, family, flavour, corner), lib_out) for family in FAMILIES]
            libs[(corner, flavour)] = files
            if corner == "SS":
                cells[flavour] = sorted({c for f in files for c in cell_names(f)})

    macro_lefs = [os.path.join(lef_dir, f"{m}.lef") for m in MACROS]
    macro_libs = [os.path.join(lib_dir, f"{m}.lib") for m in MACROS]

    # The typical view serves the fast corner too. OpenSTA keeps one library
    # of a name, so the fast corner reads a copy under another library name.
    macro_libs_fast = []
    for macro, path in zip(MACROS, macro_libs):
        with open(path) as handle:
            text = handle.read()
        renamed, count = re.subn(rf"^(\s*library\s*\(\s*){macro}(\s*\))", rf"\g<1>{macro}_fast\g<2>", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"make_kit: no library group in {path}")
        target = os.path.join(lib_out, f"{macro}_fast.lib")
        with open(target, "w") as handle:
            handle.write(renamed)
        macro_libs_fast.append(target)
    tech_lef = os.path.join(lef_dir, "asap7_tech_1x_201209.lef")
    cell_lefs = {flavour: os.path.join(lef_dir, f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for flavour, tag in FLAVOURS.items()}
    for path in [tech_lef, *cell_lefs.values(), *macro_lefs, *macro_libs]:
        if not os.path.isfile(path):
            sys.exit(f"make_kit: missing {path}")

    every_cell = sorted({c for names in cells.values() for c in names})

    def matching(patterns):
        return [c for c in every_cell if any(fnmatch.fnmatchcase(c, p) for p in patterns)]

    dont_use = matching(BARRED)
    dont_use_synth = matching(BARRED + SYNTH_ONLY_BARRED)
    for needed in ("DFFHQNx1_ASAP7_75t_L", "SDFHx1_ASAP7_75t_L", "ICGx1_ASAP7_75t_L", "TAPCELL_ASAP7_75t_L"):
        if needed not in every_cell and needed != "TAPCELL_ASAP7_75t_L":
            sys.exit(f"make_kit: {needed} is not in the kit")
        if needed in dont_use:
            sys.exit(f"make_kit: {needed} would be barred")

    # scan twins of the flops that synthesis may use
    scan_twins = {}
    for cell in cells["LVT"]:
        match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_L", cell)
        if match and cell not in dont_use:
            twin = f"SDFHx{match.group(1)}_ASAP7_75t_L"
            if twin not in cells["LVT"]:
                sys.exit(f"make_kit: {cell} has no scan twin")
            scan_twins[cell] = twin

    with open(os.path.join(out, "dont_use.txt"), "w") as handle:
        handle.write("\n".join(dont_use) + "\n")

    lines = [
        "# Generated by flow/kit/make_kit.py from " + platform + ". Do not edit.",
        f"set kit(platform) {platform}",
        f"set kit(tech_lef) {tech_lef}",
        f"set kit(tracks) {os.path.join(platform, 'openRoad', 'make_tracks.tcl')}",
        "set kit(site) asap7sc7p5t",
        f"set kit(macro_lefs) {tcl_list(macro_lefs)}",
        f"set kit(macro_libs) {tcl_list(macro_libs)}",
        f"set kit(macro_libs,fast) {tcl_list(macro_libs_fast)}",
        f"set kit(liberty_suppressions) {os.path.join(platform, 'liberty_suppressions.tcl')}",
        f"set kit(macros) {tcl_list(list(MACROS))}",
    ]
    for flavour in FLAVOURS:
        lines.append(f"set kit(lef,{flavour}) {cell_lefs[flavour]}")
        for corner in CORNERS:
            lines.append(f"set kit(lib,{corner},{flavour}) {tcl_list(libs[(corner, flavour)])}")
        lines.append(f"set kit(cells,{flavour}) {len(cells[flavour])}")
    lines += [
        f"set kit(dont_use) {tcl_list(dont_use)}",
        f"set kit(dont_use_synth) {tcl_list(dont_use_synth)}",
        "set kit(scan_twin) [dict create " + " ".join(f"{k} {v}" for k, v in sorted(scan_twins.items())) + "]",
        "set kit(tap) TAPCELL_ASAP7_75t_L",
        "set kit(tie_hi) {TIEHIx1_ASAP7_75t_L H}",
        "set kit(tie_lo) {TIELOx1_ASAP7_75t_L L}",
        "set kit(buffer) {BUFx2_ASAP7_75t_L A Y}",
        "set kit(driver) BUFx2_ASAP7_75t_L",
        "set kit(fill) [list FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L]",
        "",
    ]
    with open(os.path.join(out, "kit.tcl"), "w") as handle:
        handle.write("\n".join(lines))
    # Stream set-up for make: the layouts of the flavours that the flow
    # places, and the macros, which have no layout in the kit.
    gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{FLAVOURS[flavour]}_220121a.gds") for flavour in ("LVT", "SLVT")]
    for name in gds:
        if not os.path.isfile(name):
            sys.exit(f"make_kit: {name} is missing")
    stream = [
        "# Generated by flow/kit/make_kit.py from " + platform + ". Do not edit.",
        f"KIT_LYT = {os.path.join(platform, 'KLayout', 'asap7.lyt')}",
        f"KIT_LEFS = {' '.join([tech_lef, cell_lefs['LVT'], cell_lefs['SLVT']] + macro_lefs)}",
        f"KIT_GDS = {' '.join(gds)}",
        "KIT_GDS_EMPTY = " + "|".join(MACROS),
        "",
    ]
    with open(os.path.join(out, "kit.mk"), "w") as handle:
        handle.write("\n".join(stream))

    print(f"make_kit: {len(every_cell)} cells, {len(dont_use)} barred in the flow, {len(dont_use_synth)} in synthesis, into {out}")


if __name__ == "__main__":
    main()
