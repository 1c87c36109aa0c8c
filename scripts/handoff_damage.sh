#!/bin/sh
# ============================================================================
# handoff_damage.sh
# One fault in each kind of hand-off view
# ============================================================================

set -e
folder=${1:?usage: handoff_damage.sh FOLDER}
: "${PYTHON_EXE:?PYTHON_EXE with the klayout module is not set}"

damage() {
    file=$folder/$1
    shift
    sed "$@" "$file" > "$file.damaged"
    if cmp -s "$file" "$file.damaged"; then
        echo "handoff_damage: $file unchanged"
        exit 1
    fi
    mv "$file.damaged" "$file"
}

# First net of the name map renamed
damage hdrm_slow.spef -e '0,/^\*1 /s/^\*1 \(.*\)$/*1 \1_renamed/'

# Port out_sol unknown to the typical SDC
damage hdrm_func_typ.sdc -e 's/get_ports {out_sol}/get_ports {out_sol_renamed}/'

# Budgets and load of out_valid dropped from the fast shift SDC
damage hdrm_shift_fast.sdc -e '/get_ports {out_valid}/d'

# Pin out_sol renamed in the abstract
damage hdrm.lef -e 's/^\( *\)PIN out_sol$/\1PIN out_sol_renamed/' -e 's/^\( *\)END out_sol$/\1END out_sol_renamed/'

# Layout of sg13g2_inv_1 cleared
"$PYTHON_EXE" - "$folder/hdrm.gds" <<'EOF'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
layout.cell("sg13g2_inv_1").clear()
layout.write(sys.argv[1])
EOF

echo "handoff_damage: $folder damaged in hdrm_slow.spef, hdrm_func_typ.sdc, hdrm_shift_fast.sdc, hdrm.lef and hdrm.gds"
