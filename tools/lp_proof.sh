#!/bin/sh
# Line buffer of the low-power derivative against its 1.3 form, from reset, with the SRAMs cut at their pins
# Usage: lp_proof.sh GOLDEN_RTL REVISED_RTL FOLDER THREADS, with LIBS in the environment
set -eu
golden_rtl=$1
revised_rtl=$2
threads=$4
mkdir -p "$3"
folder=$(realpath "$3")
rm -rf "${folder:?}"/*
top=hdn_line_buffer
unit_files="hdn_pkg.sv hdn_clock_gate.sv hdn_sram.sv hdn_line_buffer.sv"

for tool in gatesyn yosys eqcheck python3; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL $tool is not on the path"
        exit 1
    fi
done

# The proof covers the line buffer alone, so every other source must be the same on both sides
changed=$(diff -r -q "$golden_rtl" "$revised_rtl" | grep -v "/$top.sv differ\$" || true)
if [ -n "$changed" ]; then
    echo "FAIL sources other than $top.sv differ:"
    echo "$changed"
    exit 1
fi

library_flags=""
cell_libraries=""
for library in $LIBS; do
    library_flags="$library_flags --lib $library"
    case "$library" in
        *SEQ_LVT*|*fakeram*) cell_libraries="$cell_libraries read_liberty -lib $library;" ;;
    esac
done

# Word-level references of both sides
for side in golden revised; do
    if [ $side = golden ]; then rtl=$golden_rtl; else rtl=$revised_rtl; fi
    files=""
    for file in $unit_files; do files="$files $rtl/$file"; done
    mkdir -p "$folder/$side"
    log="$folder/$side/gatesyn.log"
    gatesyn ref --top $top $library_flags --threads "$threads" --findings "$folder/$side/findings.txt" \
        -o "$folder/$side/ref.v" $files > "$log" 2>&1 || { echo "FAIL reference of the $side side"; tail -3 "$log"; exit 1; }
done

# SRAM cut: each macro becomes a box of ce_in, we_in, addr_in, wd_in and rd_out under its own instance name,
# so that the checker compares those pins in every cycle and gives both sides the same read data. The clock
# pin is left out, and with it the SRAM clock gates, which then drive nothing.
mkdir -p "$folder/boxes"
cp lp/sram_pins.v "$folder/boxes/sram_pins.v"
cut="$cell_libraries read_verilog -lib lp/sram_pins.v;"
yosys -q -l "$folder/golden/yosys.log" -p "$cut read_verilog -icells $folder/golden/ref.v;
    hierarchy -top $top; techmap -map lp/sram_cut.v; write_verilog -noexpr -noattr $folder/golden/cut.v" \
    > /dev/null || { echo "FAIL SRAM cut of the golden side"; tail -3 "$folder/golden/yosys.log"; exit 1; }

# The checker wants gates in the second design and no x there, so the revised side is lowered and reads
# any x of its reference as 0, while the golden side keeps its x and has to agree whatever value it takes.
yosys -q -l "$folder/revised/yosys.log" -p "$cut read_verilog -icells $folder/revised/ref.v;
    hierarchy -top $top; techmap -map lp/sram_cut.v; techmap; setundef -zero; opt_clean;
    write_verilog -noexpr -noattr $folder/revised/cut.v" > /dev/null \
    || { echo "FAIL SRAM cut of the revised side"; tail -3 "$folder/revised/yosys.log"; exit 1; }

for side in golden revised; do
    boxes=$(grep -c '^ *hdn_sram_pins ' "$folder/$side/cut.v" || true)
    macros=$(grep -c '^ *fakeram7_2048x39 ' "$folder/$side/cut.v" || true)
    if [ "$boxes" -ne 9 ] || [ "$macros" -ne 0 ]; then
        echo "FAIL the $side side has $boxes cut SRAMs and $macros whole ones, not 9 and 0"
        exit 1
    fi
done

# Both reset with rst high for one clock, then every input free, scan_en included. A longer reset is an
# input sequence of that run, so one clock covers every reset that the top gives.
{
    echo "input_paths:"
    echo "  - ['golden/cut.v', 'boxes/sram_pins.v']"
    echo "  - ['revised/cut.v', 'boxes/sram_pins.v']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    separator=""
    for library in $LIBS; do printf "%s'%s'" "$separator" "$library"; separator=", "; done
    echo "]"
    echo "mode: reset"
    echo "reset: {rst: 1}"
    echo "reset_cycles: 1"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "fine_cells: both"
    echo "clock: ['clk']"
    echo "threads: $threads"
    echo "budget_wall_s: 1200"
    echo "report_json: report.json"
} > "$folder/job.yaml"

# The checker refuses links and inputs in its own folder, so it runs in the real folder, one level above them
status=0
start=$(date +%s%N)
(cd "$folder" && eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$?
seconds=$(awk -v start="$start" -v end="$(date +%s%N)" 'BEGIN { printf "%.1f", (end - start) / 1e9 }')
echo "line buffer against 1.3: exit $status in $seconds s"
grep -h 'Verdict:' "$folder/eqcheck.log" | sed 's/.*Verdict:/  Verdict:/'
grep -h 'Found difference for\|points that differ' "$folder/eqcheck.log" | sed 's/^.*\[eqcheck\] /  /' || true
python3 - "$folder/report.json" <<'EOF' || true
import json, sys
report = json.load(open(sys.argv[1]))
for design in report["designs"]:
    points = design["compare_points"]
    print("  %s: %d compare points, %d outputs, %d other (SRAM pins), %d open" % (
        design["role"], points["common"], points["top_outputs"], points["other"], points["open"]))
EOF
exit $status
