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

# The rtl connects a hardened block's scan inputs to the top's scan inputs, while the layout drives them
# from the stitched chain through an AND with scan_en and a lockup latch. Both sides tie them to 0 here,
# so these pins and the top's scan outputs are all that is left out. The scan check and the shift
# simulation cover the chains.
if [ -n "$boxes" ]; then
    python3 - "$work/in/ref.v.boxes" "$work/in/ref.v" "$work/in/net.v" $boxes <<'END'
import re, sys
declarations = open(sys.argv[1]).read()
for box in sys.argv[4:]:
    module = re.search(r"^module\s+%s\b.*?^endmodule" % re.escape(box), declarations, re.S | re.M)
    if not module:
        sys.exit("equivalence: no declaration of %s" % box)
    width = re.search(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?scan_in\s*;", module.group(0), re.M)
    if not width:
        continue
    bits = abs(int(width.group(1)) - int(width.group(2))) + 1 if width.group(1) else 1
    for path in sys.argv[2:4]:
        text = open(path).read()
        cut = 0
        pieces = []
        position = 0
        for instance in re.finditer(r"^\s*%s\s+(\S+)\s*\(" % re.escape(box), text, re.M):
            connection = re.compile(r"\.scan_in\s*\(").search(text, instance.end())
            if not connection or connection.start() > text.index(");", instance.end()):
                sys.exit("equivalence: %s %s has no scan_in connection in %s" % (box, instance.group(1), path))
            depth = 1
            index = connection.end()
            while depth:
                depth += {"(": 1, ")": -1}.get(text[index], 0)
                index += 1
            pieces += [text[position:connection.start()], ".scan_in(%d'h0)" % bits]
            position = index
            cut += 1
        if not cut:
            sys.exit("equivalence: no instance of %s in %s" % (box, path))
        text = "".join(pieces) + text[position:]
        open(path, "w").write(text)
        print("equivalence: %s: scan_in of %d %s instances tied to 0" % (path.rsplit("/", 1)[-1], cut, box))
END
fi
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
