#!/bin/bash
# Zero-delay Verilog models of the kit's cells for Icarus: cell_models.sh WORK_DIR
set -euo pipefail
work=$1
mkdir -p "$work"

# Run-time cell models: the kit ships RVT models only, renamed here for the
# other flavours, with the primitives kept once.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
for flavour in L SL; do
    for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file"
    done > "$work/cells_$flavour.v"
done
python3 - "$work/cells_SL.v" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
open(path, "w").write(re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M))
PY

# Timing checks and path delays are of no use at zero delay
for flavour in L SL; do
    python3 - "$work/cells_$flavour.v" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)


def undelayed(match):
    names = [name for name in re.findall(r"delayed_(\w+)", match.group(0)) if "__" not in name]
    return match.group(0) + "".join(f"\n\tassign delayed_{name} = {name};" for name in names)


# The delayed copies of the pins came from the timing checks just removed
text = re.sub(r"^\s*wire\s+delayed_\w+(?:\s*,\s*delayed_\w+)*\s*;", undelayed, text, flags=re.M)
open(path, "w").write(text)
PY
done

# Cells with no logic
for flavour in L SL; do
    printf 'module TAPCELL_ASAP7_75t_%s;\nendmodule\n' $flavour
done >> "$work/cells_L.v"
