#!/bin/bash
# usage: scripts/handoff.sh, from the project's root (make handoff)
# The final databases, sign-off reports and output folder default to those of the build folder, and
# HANDOFF_SLICE, HANDOFF_TOP, HANDOFF_CHECKS, HANDOFF_SIGNOFF, HANDOFF and HANDOFF_WORK override them.
# HANDOFF_TOP_CONFIG names the top's sign-off configuration.
set -u -o pipefail

slice=${HANDOFF_SLICE:-build/flow/lsq_slice}
top=${HANDOFF_TOP:-build/flow/lsq_top}
top_config=${HANDOFF_TOP_CONFIG:-lsq_top}
checks=${HANDOFF_CHECKS:-build/checks}
signoff=${HANDOFF_SIGNOFF:-build/signoff}
out=${HANDOFF:-build/handoff}
work=${HANDOFF_WORK:-build/flow/handoff}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cores=${HANDOFF_CORES:-2}
committed=views
python=${PYTHON_EXE:-python3}
declare -A folder=([lsq_slice]=$slice [$top_config]=$top)
unset LSQ_FLOW

fail() {
    echo "FAIL handoff: $*"
    exit 1
}

# Each output is listed with its source, so that the manifest can name it.
sources=()
deliver() {
    mkdir -p "$(dirname "$out/$2")"
    cp "$1" "$out/$2" || fail "can't copy $1"
    sources+=("$2" "$1")
}

generated() {
    test -s "$out/$1" || fail "$1 was not written from $2, see $work"
    sources+=("$1" "$2")
}

orfs() {
    local level=$1 stem=$2
    shift 2
    make --no-print-directory --file="$flow_home/Makefile" FLOW_HOME="$flow_home" NUM_CORES="$cores" \
        DESIGN_CONFIG=flow/$level/config.mk WORK_HOME="$work/$level" SLICE_VIEWS=$committed \
        RUN_LOG_NAME_STEM="$stem" "$@" run RUN_SCRIPT=flow/common/handoff_views.tcl > "$work/$level.$stem.log" 2>&1 \
        || fail "the $level session $stem stopped, see $work/$level.$stem.log"
}

# inputs
inputs=()
for level in "$slice" "$top"; do
    for suffix in odb gds spef; do
        inputs+=("$level/final.$suffix")
    done
done
for view in lsq_slice_slow.lib lsq_slice_fast.lib lsq_slice_typical.lib lsq_slice.lef; do
    inputs+=("$slice/views/$view" "$committed/$view")
done
for mode in func shift; do
    for corner in SS FF; do
        inputs+=("$checks/flat_timing_${mode}_$corner.txt" "$checks/flat_timing_${mode}_${corner}_paths.rpt")
    done
    inputs+=("constraints/lsq_slice.$mode.sdc" "constraints/lsq_top.$mode.sdc")
done
for level in lsq_slice $top_config; do
    inputs+=("$signoff/$level/report.json")
    for net in VDD VSS; do
        inputs+=("$signoff/$level/ir/$net.log" "$signoff/$level/ir/$net.voltage.csv")
    done
done
inputs+=(constraints/lsq_slice.budget.tcl)
for file in "${inputs[@]}"; do
    test -s "$file" || fail "missing $file (run make signoff first, or name the folders in HANDOFF_*)"
done

# sign-off judged these files
# Each level's sign-off report names the hashes of the files it read, the databases under the paths of
# its configuration's [files], whatever folders are handed off here.
for level in lsq_slice $top_config; do
    "$python" - "$signoff/$level/report.json" $level "${folder[$level]}/final.odb" <<'EOF' \
        || fail "the last sign-off of $level read other files; run make signoff again"
import hashlib
import json
import sys

report, level, database = sys.argv[1:]
inputs = json.load(open(report))["inputs"]
files = {f"build/flow/{level}/final.odb": database}
files.update((path, path) for path in inputs if path.startswith(("constraints/", "views/")))
for key, path in files.items():
    with open(path, "rb") as file:
        if inputs.get(key) != hashlib.file_digest(file, "sha256").hexdigest():
            print(f"FAIL handoff: {path} has another hash than {key} in {report}")
            sys.exit(1)
EOF
    for net in VDD VSS; do
        grep -q 'Worstcase IR drop' "$signoff/$level/ir/$net.log" || fail "the $net IR report of $level holds no result"
    done
done
for file in "$checks"/flat_timing_*_??.txt; do
    grep -q "^netlists: $top/final.v, build/flow/lsq_slice/final.v\$" "$file" \
        || fail "$file was not timed on the final netlists"
done

# The commit is taken before the sessions start, and marked dirty when tracked files differ from it.
commit=$(git rev-parse HEAD) || fail "no git commit"
if [ -n "$(GIT_OPTIONAL_LOCKS=0 git status --porcelain --untracked-files=no)" ]; then
    commit=$commit-dirty
fi

# slice views
# The slice's timing models and abstract are the committed ones, which the top was timed against.
for view in lsq_slice_slow.lib lsq_slice_fast.lib lsq_slice_typical.lib lsq_slice.lef; do
    cmp -s "$slice/views/$view" "$committed/$view" || fail "$slice/views/$view differs from $committed/$view"
done

for folder_name in "$out" "$work"; do
    case $folder_name in
        ""|/|.|build|build/flow) fail "HANDOFF and HANDOFF_WORK can't name $folder_name" ;;
    esac
done
rm -rf "$out" "$work"
mkdir -p "$out" "$work"
start=$(date +%s)

# layout
deliver "$slice/final.gds" lsq_slice/lsq_slice.gds
deliver "$top/final.gds" lsq_top/lsq_top.gds

# The top's GDS holds the slices' layout, which the flow merges from the slice's final GDS. Library
# cells that both levels' GDS define keep the shapes of both, identical and overlapping.
"$python" - "$top/final.gds" "$slice/final.gds" > "$work/gds.log" 2>&1 <<'EOF' || { cat "$work/gds.log"; fail "the top's GDS does not hold the slice's layout"; }
import sys
import klayout.db as db

top = db.Layout()
top.read(sys.argv[1])
slice = db.Layout()
slice.read(sys.argv[2])

def shapes(layout, cell):
    found = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found.update((info.layer, info.datatype, str(shape)) for shape in cell.shapes(index).each())
    return found

copies = sum(1 for instance in top.top_cell().each_inst() if instance.cell.name == "lsq_slice")
if copies != 4:
    sys.exit(f"{copies} lsq_slice instances in the top cell, not 4")
if top.cell("lsq_slice").child_instances() != slice.cell("lsq_slice").child_instances():
    sys.exit("lsq_slice holds other instances than the slice's GDS")
doubled = 0
for cell in slice.each_cell():
    merged = top.cell(cell.name)
    if merged is None or shapes(top, merged) != shapes(slice, cell):
        sys.exit(f"{cell.name} differs from the slice's GDS")
    own = sum(cell.shapes(index).size() for index in slice.layer_indexes())
    doubled += sum(merged.shapes(index).size() for index in top.layer_indexes()) > own
print(f"top GDS: 4 copies of lsq_slice, its {slice.cells()} cells as in the slice's GDS, {doubled} of them with each shape twice")
EOF
cat "$work/gds.log"

# slice timing models and abstract
for view in lsq_slice_slow.lib lsq_slice_fast.lib lsq_slice_typical.lib lsq_slice.lef; do
    deliver "$slice/views/$view" lsq_slice/$view
done

# slice netlists and parasitics
# The slice's typical session writes its model and abstract again, which must equal the committed ones.
mkdir -p "$work/lsq_slice_views"
orfs lsq_slice typical LSQ_SDC=constraints/lsq_slice.func.sdc VIEW_CORNER=typical VIEW_CLOCK_TREE=1 \
    VIEW_DATABASE="$slice/final.odb" VIEW_DIR="$work/lsq_slice_views" HANDOFF_DIR="$out/lsq_slice"
for view in lsq_slice_typical.lib lsq_slice.lef; do
    cmp -s "$work/lsq_slice_views/$view" "$committed/$view" \
        || fail "$view written from $slice/final.odb differs from $committed/$view"
done
for file in lsq_slice.v lsq_slice_physical.v lsq_slice_slow.spef lsq_slice_fast.spef lsq_slice_typical.spef; do
    generated lsq_slice/$file "$slice/final.odb"
done

# constraints
for mode in func shift; do
    orfs lsq_slice $mode.sdc HANDOFF_MODE=$mode LSQ_SDC=constraints/lsq_slice.$mode.sdc \
        VIEW_DATABASE="$slice/final.odb" HANDOFF_DIR="$out/lsq_slice"
    generated lsq_slice/lsq_slice.$mode.sdc "constraints/lsq_slice.$mode.sdc"
    orfs lsq_top $mode.sdc HANDOFF_MODE=$mode LSQ_SDC=constraints/lsq_top.$mode.sdc \
        VIEW_DATABASE="$top/final.odb" HANDOFF_DIR="$out/lsq_top" \
        "ADDITIONAL_LIBS=$committed/lsq_slice_typical.lib \$(MEMORY_LIBS)"
    generated lsq_top/lsq_top.$mode.sdc "constraints/lsq_top.$mode.sdc"
done

# slice pin order and port budgets
# The four copies share one abstract, so the order along the east edge is read from it.
"$python" - "$committed/lsq_slice.lef" > "$out/lsq_slice/lsq_slice.pin_order.txt" <<'EOF' || fail "no pin order from $committed/lsq_slice.lef"
import sys

pins = []
name = layer = None
for line in open(sys.argv[1]):
    words = line.split()
    if line.startswith("  PIN "):
        name, layer = words[1], None
    elif name and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
        name = None
    elif name and words[:1] == ["LAYER"]:
        layer = words[1]
    elif name and words[:1] == ["RECT"]:
        x1, y1, x2, y2 = map(float, words[1:5])
        pins.append((round((y1 + y2) / 2, 3), layer, name, (x1 + x2) / 2))
        name = None
if not pins:
    sys.exit("no signal pins")
print(f"# lsq_slice pin order on the east edge from south to north, written by scripts/handoff.sh from {sys.argv[1]}")
print("# order pin layer x_um y_um")
for order, (y, layer, name, x) in enumerate(sorted(pins), 1):
    print(f"{order} {name} {layer} {x:.3f} {y:.3f}")
EOF
sources+=(lsq_slice/lsq_slice.pin_order.txt "$committed/lsq_slice.lef")
deliver constraints/lsq_slice.budget.tcl lsq_slice/lsq_slice.budget.tcl

# reports
for mode in func shift; do
    for corner in SS FF; do
        deliver "$checks/flat_timing_${mode}_$corner.txt" reports/flat_timing_${mode}_$corner.txt
        deliver "$checks/flat_timing_${mode}_${corner}_paths.rpt" reports/flat_timing_${mode}_${corner}_paths.rpt
    done
done
for level in lsq_slice $top_config; do
    for net in VDD VSS; do
        deliver "$signoff/$level/ir/$net.log" reports/ir/$level/$net.log
        deliver "$signoff/$level/ir/$net.voltage.csv" reports/ir/$level/$net.voltage.csv
    done
done

# top timing models, abstract, netlists and parasitics
free=$(free -g | awk '/^Mem:/ {print $7}')
test "$free" -ge 12 || fail "$free GB free, and the top's sessions need 12"
for corner in slow fast typical; do
    orfs lsq_top $corner LSQ_SDC=constraints/lsq_top.func.sdc VIEW_CORNER=$corner VIEW_CLOCK_TREE=1 \
        VIEW_DATABASE="$top/final.odb" VIEW_DIR="$out/lsq_top" HANDOFF_DIR="$out/lsq_top" \
        "ADDITIONAL_LIBS=$committed/lsq_slice_$corner.lib \$(MEMORY_LIBS)"
    generated lsq_top/lsq_top_$corner.lib "$top/final.odb"
done
for file in lsq_top.lef lsq_top.v lsq_top_physical.v lsq_top_slow.spef lsq_top_fast.spef lsq_top_typical.spef; do
    generated lsq_top/$file "$top/final.odb"
done

# manifest
{
    echo -e "file\tsource\tsource_sha256\tcommit\tsha256"
    for ((index = 0; index < ${#sources[@]}; index += 2)); do
        file=${sources[index]}
        source=${sources[index + 1]}
        echo -e "$file\t$source\t$(sha256sum < "$source" | cut -c1-64)\t$commit\t$(sha256sum < "$out/$file" | cut -c1-64)"
    done
} > "$out/manifest.tsv"
listed=$(($(wc -l < "$out/manifest.tsv") - 1))
found=$(find "$out" -type f ! -name manifest.tsv | wc -l)
test "$listed" -eq "$found" || fail "the manifest lists $listed files of $found"
echo "handoff: $found files in $out from $slice and $top at $commit, $(($(date +%s) - start)) s"
