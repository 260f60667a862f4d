#!/usr/bin/env bash
set -euo pipefail

top=$1
file_list=$2
netlist=$3
stages=$4
work=$5
boxes=${6:-}

mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
    for group in INVBUF_${vt}_SS_nldm_220122 AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120; do
        libs+=("$lib_dir/asap7sc7p5t_$group.lib.gz")
    done
done
for macro in fakeram7_256x32 fakeram7_64x28 fakeram7_256x256; do
    libs+=("$lib_dir/$macro.lib")
done

box_args=()
for box in $boxes; do
    box_args+=(--blackbox "$box")
done

lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done

"$GATESYN" ref --top "$top" "${lib_args[@]}" "${box_args[@]}" --ignore-assertions --unit-per-file --threads "$THREADS" \
    --remove-port scan_out -o "$work/in/ref.v" --findings "$work/in/ref.found" $(cat "$file_list")
# chains are stitched in the layout, so the scan outputs are compared on neither side
python3 - "$netlist" "$work/in/net.v" <<'END'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("(")
end = text.index(");", start)
ports = [port.strip() for port in text[start + 1:end].split(",")]
header = "(" + ",\n    ".join(port for port in ports if port != "scan_out")
text = text[:start] + header + text[end:]
text = re.sub(r"^(\s*)output(\s+\[\d+:0\])?\s+scan_out;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
END
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

clocks=$(sed -n 's/^ *input *\(clk\|pclk\|tck\) *;.*/\1/p; s/^ *input *\(clk\|pclk\|tck\) *,.*/\1/p' "$work/in/net.v" | sort -u | paste -sd, -)
[ -n "$clocks" ] || clocks=clk

# x in the reference only where the findings name it
golden_x=free
grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.found" && golden_x=dont_care

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libs[@]}" | sed 's/, $//')"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [$clocks]"
    [[ $clocks == *,* ]] && echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    # registers are compared after the resets have run, as a power-up state the rtl never reaches is no fault
    resets=$(sed -n 's/^ *input *\(rst_n\|presetn\|trst_n\) *[;,].*/\1: 0/p' "$work/in/net.v" | sort -u | paste -sd, - | sed 's/,/, /g')
    [ -n "$resets" ] && echo "reset: {$resets}" && echo "reset_cycles: 8"
    echo "ignored_cells: [TAPCELL_ASAP7_75t_R, TAPCELL_ASAP7_75t_L, TAPCELL_ASAP7_75t_SL]"
    echo "hints: ['in/stages']"
    echo "threads: $THREADS"
    echo "budget_wall_s: 900"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
"$EQCHECK" --config job.yaml
