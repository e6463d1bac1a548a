#!/bin/sh
# RTL mutant against the RTL on the whole flattened block, from reset, in eqcheck
# Usage: mutant_proof_flat.sh PATCH FOLDER THREADS, with SOURCES and LIBS in the environment; SOURCE_ROOT names
# the folder that holds the rtl/ to mutate (the checkout's own by default, build/eco1/src for the patched copy)
set -eu
patch_file=$1
threads=$3
mkdir -p "$2"
folder=$(realpath "$2")
rm -rf "$folder"/*
top=inanga_hdn
hints=tools/hints/$(basename "$patch_file" .patch).lec

# Mutated copy of the sources
root=${SOURCE_ROOT:-.}
mkdir -p "$folder/copy/$root" "$folder/golden" "$folder/mutant" "$folder/hints"
cp -r "$root/rtl" "$folder/copy/$root/"
patch -s -p1 -d "$folder/copy/$root" < "$patch_file"
if [ -f "$hints" ]; then
    cp "$hints" "$folder/hints/hints.lec"
fi

# Word-level references of the RTL and of the mutant
library_flags=""
cell_libraries=""
for library in $LIBS; do
    library_flags="$library_flags --lib $library"
    case "$library" in
        *SEQ_LVT*|*fakeram*) cell_libraries="$cell_libraries read_liberty -lib $library;" ;;
    esac
done
gatesyn ref --top $top $library_flags --findings "$folder/golden/findings.txt" -o "$folder/golden/ref.v" \
    $SOURCES > "$folder/golden/gatesyn.log" 2>&1
(cd "$folder/copy" && gatesyn ref --top $top $library_flags --findings "$folder/mutant/findings.txt" \
    -o "$folder/mutant/ref.v" $SOURCES) > "$folder/mutant/gatesyn.log" 2>&1

# Both to gates, each flip-flop named after its output so that the checker pairs them by name, and each clock
# gate read as the enable of its flip-flops. The checker takes no x in the second design, so the mutant reads
# any x of its reference as 0, while the RTL keeps its x and has to agree whatever value it takes.
for side in golden mutant; do
    undefined=""
    if [ $side = mutant ]; then
        undefined="setundef -zero;"
    fi
    yosys -q -l "$folder/$side/yosys.log" -p "$cell_libraries read_verilog -icells $folder/$side/ref.v;
        hierarchy -top $top; techmap; $undefined opt_clean; rename -wire t:\$_DFF_P_;
        write_json $folder/$side/gates.json" > /dev/null
    python3 tools/hooks/gates_as_enables.py "$folder/$side/gates.json" "$folder/$side/enables.json" $top
    yosys -q -l "$folder/$side/yosys.log" -p "read_json $folder/$side/enables.json; hierarchy -top $top;
        opt_clean; write_verilog -noexpr -noattr $folder/$side/gates.v" > /dev/null
done

# Both reset with rst_n low for four clocks, then every input free but scan_en, and every output compared
{
    echo "input_paths:"
    echo "  - ['golden/gates.v', 'golden/ref.v.boxes']"
    echo "  - ['mutant/gates.v', 'mutant/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    separator=""
    for library in $LIBS; do printf "%s'%s'" "$separator" "$library"; separator=", "; done
    echo "]"
    echo "mode: reset"
    echo "reset: {rst_n: 0}"
    echo "reset_cycles: 4"
    echo "golden_x: free"
    echo "coarse_cells: false"
    echo "fine_cells: both"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0}"
    if [ -f "$folder/hints/hints.lec" ]; then
        echo "hints: ['hints']"
    fi
    echo "threads: $threads"
    echo "budget_wall_s: 1800"
    echo "report_json: report.json"
} > "$folder/job.yaml"

# The checker refuses links and inputs in its own folder, so it runs in the real folder, one level above them
status=0
(cd "$folder" && eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$?
echo "mutant against the RTL on the whole block: exit $status"
grep -h 'Verdict:' "$folder/eqcheck.log" | sed 's/.*Verdict:/  Verdict:/'
exit $status
