#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equivalence_revisions.sh : eqcheck of one final netlist against another
# ----------------------------------------------------------------------------

set -euo pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 GOLDEN CANDIDATE WORK LIBERTY..." >&2
  exit 5
fi
design=roughy_irc
golden=$(realpath "$1")
candidate=$(realpath "$2")
work=$3
shift 3
libraries=()
for library in "$@"; do
  libraries+=("'$(realpath "$library")'")
done

# ----------------------------------------------------------------------------
# Folders
# ----------------------------------------------------------------------------

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cd "$work"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Fill, tap and antenna diode cells carry no logic and are left out; the
# ECO adds diodes and replaces the fill
netlist() {
  local source=$1 side=$2
  case "$source" in
    *.v)
      cp "$source" "in/$side.v"
      ;;
    *.odb)
      cat > "write_$side.tcl" <<EOF
read_db $source
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [\$library getMasters] {
    if {[\$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical in/$side.v
EOF
      laypnr -exit -no_init -threads 4 "write_$side.tcl" > "write_$side.log" 2>&1 || { tail -20 "write_$side.log"; exit 5; }
      ;;
    *)
      echo "equivalence_revisions: $source is neither .odb nor .v" >&2
      exit 5
      ;;
  esac
  grep -q "^module $design" "in/$side.v" || { echo "equivalence_revisions: no module $design in $source" >&2; exit 5; }
}

start=$(date +%s)
netlist "$golden" golden
netlist "$candidate" candidate
echo "equivalence_revisions: netlists written in $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# Registers are paired by name, because the ECO renames none. The final
# netlist against the placed one takes EQUIVALENCE_MODE=settled, because the
# tree step adds copies of clock gates, which have no partner by name. Scan
# is held off, so scan_out shows the last register of each chain in both
# designs. Two clocks, so the pulse rule is off and crossings are unchecked
mode=${EQUIVALENCE_MODE:-strict}
if [ "$mode" = strict ]; then
  pairing="registers: paired"
else
  pairing=""
fi
cat > job.yaml <<EOF
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$design'
verilog_design2_top: '$design'
liberty_files: [$(IFS=,; echo "${libraries[*]}")]
mode: $mode
$pairing
clock: ['clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
report_json: 'report.json'
budget_wall_s: 1800
threads: 4
EOF

start=$(date +%s)
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
echo "equivalence_revisions: eqcheck exit $status after $(( $(date +%s) - start )) s, log in $work/eqcheck.log"
tail -5 eqcheck.log
exit $status
