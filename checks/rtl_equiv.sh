#!/bin/sh
# ------------------------------------------------------------------
# rtl_equiv.sh  The tape modules of the RTL proved equal to a base commit
# ------------------------------------------------------------------
#
# Usage: checks/rtl_equiv.sh BASE_COMMIT RTL_DIR WORK
#
# The tape packer, tape buffer and tape output were restructured for the
# late port m_axis_tready (each next state formed for both of its values
# and chosen last, in rtl/jsi_late_select.sv). This proves each module of RTL_DIR equal to the same
# module at BASE_COMMIT, register for register (Yosys equiv_make,
# equiv_simple -seq 2, equiv_induct), with the packer at the top's
# TAPE_LANES of 12. Prints RTL EQUIV PASS and exits 0 when every module
# is proved; exits 1 when a module has unproven points, and 2 when a
# step cannot run.

set -u
if [ $# -ne 3 ]; then
  echo "usage: rtl_equiv.sh BASE_COMMIT RTL_DIR WORK" >&2
  exit 2
fi
base=$1
rtl=$2
work=$3
stubs=tests/cases/equiv_blackboxes.sv
modules="jsi_tape_packer:TAPE_LANES=12 jsi_tape_buffer: jsi_tape_output:"

command -v yosys > /dev/null || { echo "RTL EQUIV: no yosys" >&2; exit 2; }
[ -r "$stubs" ] || { echo "RTL EQUIV: cannot read $stubs" >&2; exit 2; }
rm -rf "$work"
mkdir -p "$work/base"

# Each side reads the files that its own design.json lists
list_files='import json, sys; print(" ".join(f for f in json.load(sys.stdin)["files"] if f not in ("rtl/jsi.sv", "rtl/jsi_input_ram.sv")))'
base_list=$(git show "$base:design.json" 2> /dev/null | python3 -c "$list_files") \
  || { echo "RTL EQUIV: cannot read design.json at $base" >&2; exit 2; }
new_list=$(python3 -c "$list_files" < design.json) \
  || { echo "RTL EQUIV: cannot read design.json" >&2; exit 2; }
base_files=""
for file in $base_list; do
  name=$(basename "$file")
  git show "$base:$file" > "$work/base/$name" 2> /dev/null \
    || { echo "RTL EQUIV: no $file at $base" >&2; exit 2; }
  base_files="$base_files $work/base/$name"
done
new_files=""
for file in $new_list; do
  name=$(basename "$file")
  [ -r "$rtl/$name" ] || { echo "RTL EQUIV: cannot read $rtl/$name" >&2; exit 2; }
  new_files="$new_files $rtl/$name"
done

status=0
for entry in $modules; do
  module=${entry%%:*}
  parameter=${entry#*:}
  args="--top $module"
  [ -n "$parameter" ] && args="$args -G $parameter"
  log=$work/$module.log
  yosys -p "read_slang $stubs $base_files $args; hierarchy -top $module; proc; flatten; opt_clean; \
rename $module gold; design -stash gold; \
read_slang $stubs $new_files $args; hierarchy -top $module; proc; setattr -mod -unset keep_hierarchy; flatten; opt_clean; \
rename $module gate; design -stash gate; \
design -copy-from gold -as gold gold; design -copy-from gate -as gate gate; \
equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple -seq 2; equiv_induct; equiv_status" \
    > "$log" 2>&1 || { echo "RTL EQUIV: yosys stopped on $module, see $log" >&2; exit 2; }
  summary=$(grep -E "Of those cells [0-9]+ are proven and [0-9]+ are unproven" "$log" | tail -1)
  if [ -z "$summary" ]; then
    echo "RTL EQUIV: no summary for $module in $log" >&2
    exit 2
  fi
  proven=$(echo "$summary" | sed -E 's/.*cells ([0-9]+) are proven and ([0-9]+) are unproven.*/\1/')
  unproven=$(echo "$summary" | sed -E 's/.*cells ([0-9]+) are proven and ([0-9]+) are unproven.*/\2/')
  echo "RTL EQUIV $module${parameter:+ ($parameter)}: $proven proven, $unproven unproven against $base"
  [ "$unproven" -eq 0 ] && [ "$proven" -gt 0 ] || status=1
done

if [ $status -eq 0 ]; then
  echo "RTL EQUIV PASS"
else
  echo "RTL EQUIV FAIL"
fi
exit $status
