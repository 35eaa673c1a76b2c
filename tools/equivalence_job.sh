#!/usr/bin/env bash
# Netlist against RTL equivalence job

# Usage, from the repository root: tools/equivalence_job.sh sky130|ihp NETLIST STAGES_DIR WORK_DIR
set -euo pipefail

kit=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
work=$(realpath -m "$4")
top=mitosis_cre

# Pick the kit's views
case $kit in
    sky130)
        cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
        srams="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
               $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
        file_list=rtl/sky130.f
        ;;
    ihp)
        cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        srams="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
               $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
        file_list=rtl/ihp.f
        ;;
    *)
        echo "equivalence_job: unknown kit '$kit'" >&2
        exit 5
        ;;
esac
libraries=$(realpath $cells $srams)
sources=$(grep -v -e '^\s*$' -e '^\s*#' -e '^\s*//' "$file_list")

# Start from an empty folder, with the inputs one level down
echo "equivalence_job: preparing $work"
rm -rf "$work"
mkdir -p "$work/in"

# Write the reference without the scan outputs, which only the netlist drives
echo "equivalence_job: writing the reference from $file_list"
lib_args=()
for library in $libraries; do
    lib_args+=(--lib "$library")
done
gatesyn ref --top $top "${lib_args[@]}" --remove-port scan_out --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" $sources
touch "$work/in/ref.v.boxes"

# Copy the netlist with scan_out turned into an inner wire
echo "equivalence_job: copying $netlist without scan_out"
python3 - "$netlist" "$work/in/net.v" $top <<'EOF'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
start = re.search(r"^module\s+" + top + r"\s*\(", text, re.M)
end = text.index("endmodule", start.start())
body = text[start.start():end]
header_end = body.index(";") + 1
header = re.sub(r",\s*scan_out\b", "", body[:header_end])
header = re.sub(r"\bscan_out\s*,\s*", "", header)
rest = re.sub(r"^(\s*)output(\s+(?:wire\s+)?\[7:0\]\s+scan_out\s*;)", r"\1wire\2", body[header_end:], flags=re.M)
if "output" in rest and re.search(r"output\b[^;]*\bscan_out\b", rest):
    sys.exit("equivalence_job: scan_out declaration not recognized")
open(target, "w").write(text[:start.start()] + header + rest + text[end:])
EOF

# Copy the synthesis stages as hints
cp -r "$stages" "$work/in/stages"

# Let an x of the reference take any value where the RTL leaves one, as a read past the end of a vector does
golden_x=free
if grep -E -q '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
    echo "equivalence_job: the reference holds x, so golden_x is dont_care:"
    grep -E '^(x|undriven|full_case|parallel_case|warning) ' "$work/in/findings.txt" | sed 's/^/    /'
fi

# Write the job
quoted=$(for library in $libraries; do printf "'%s', " "$library"; done)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ring_clk']
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: 4
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Run it in the real folder
echo "equivalence_job: running in $work"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
echo "equivalence_job: exit $status"
exit $status
