#!/usr/bin/env bash
set -uo pipefail

root=$(git -C "$(dirname "$0")/.." rev-parse --show-toplevel) || exit 1
cd "$root" || exit 1

from=""
work=build/rebuild_check
changed_script=flow/asrc_port/cts.tcl
date_rule=0
while [ $# -gt 0 ]; do
  case $1 in
    --from) from=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --script) changed_script=$2; shift 2 ;;
    --date-rule) date_rule=1; shift ;;
    *) echo "usage: $0 [--from BUILD_FOLDER] [--work FOLDER] [--script FILE] [--date-rule]"; exit 2 ;;
  esac
done

# LAYOUT TARGETS
# Every file that the layout and hand-off rules write, without the hand-off's read-back, which
# is a check and runs on every call. The pin lists are left out: pin-order writes committed
# files, which no sign-off run makes, so a build folder of such a run has no stamp for them.
targets="gds-top views-top picture-final-port picture-final-top
  build/handoff/asrc_port/MANIFEST.txt build/handoff/asrc_top/MANIFEST.txt"
content=build/.content

# Layout stages in flow order, each named by one of its outputs
port_stages="synth.v 1_floorplan.odb 2_scan.odb 3_place.odb 4_cts.odb 5_route.odb 6_final.odb final.gds views"
top_stages="synth.v 1_floorplan.odb 2_scan.odb 3_place.odb 4_cts.odb 5_route.odb 5_route_slow.spef 5_eco1.odb
  5_eco1_slow.spef 5_eco2.odb 5_eco2_slow.spef 5_eco3.odb 5_eco3_slow.spef 5_eco.odb 6_final.odb final.gds views"

failed=0
passed=0
fail() { echo "FAIL $*"; failed=$((failed + 1)); }
pass() { echo "PASS $*"; passed=$((passed + 1)); }

# stage_of TARGET prints LEVEL INDEX NAME for a layout stage's output, nothing otherwise.
stage_of() {
  local target=$1 level name index=0 stage
  case $target in
    build/asrc_port/*) level=port; name=${target#build/asrc_port/} ;;
    build/asrc_top/*) level=top; name=${target#build/asrc_top/} ;;
    *) return ;;
  esac
  case $name in
    placed.def|placed.v) name=3_place.odb ;;
    final.def|final.v) name=6_final.odb ;;
    views/*) name=views ;;
    *_typ.spef|*_fast.spef) name=${name%_*}_slow.spef ;;
    5_*.def) name=${name%.def}.odb ;;
  esac
  for stage in $([ $level = port ] && echo $port_stages || echo $top_stages); do
    if [ "$stage" = "$name" ]; then echo "$level $index $name"; return; fi
    index=$((index + 1))
  done
}

# remade TRACE prints RULE TARGET REASONS for every file target that make remade, without
# the stamps and the phony targets.
remade() {
  sed -n "s/^\([^ :]*:[0-9]*\): update target '\([^']*\)' due to: \(.*\)$/\1 \2 \3/p" "$1" \
    | grep -v ' target is .PHONY$' | awk -v stamps="$content/" 'index($2, stamps) != 1'
}

# fresh_clone FOLDER clones the checked-out commit. Changes not yet committed are copied in
# with their new dates, so that the clone holds the tree as it stands.
fresh_clone() {
  rm -rf "$1"
  git clone --quiet "$root" "$1" || return 1
  git -C "$1" checkout --quiet --detach "$(git rev-parse HEAD)" || return 1
  if [ -n "$(git status --porcelain)" ]; then
    git diff --binary HEAD > "$1.patch" && { [ ! -s "$1.patch" ] || git -C "$1" apply "$1.patch"; } || return 1
    git ls-files --others --exclude-standard -z | xargs -0 -r cp --parents -t "$1" || return 1
    echo "copied the changes not yet committed into $1"
  fi
}

# run_make FOLDER LOG ARGUMENTS... runs make with its trace and prints the time it took.
run_make() {
  local folder=$1 log=$2 start=$SECONDS status
  shift 2
  make -C "$folder" --no-print-directory --trace "$@" > "$log" 2>&1
  status=$?
  echo "make $* in $folder: $((SECONDS - start)) s, exit $status"
  [ $status -eq 0 ] || tail -n 20 "$log"
  return $status
}

expect_nothing_remade() {
  local list
  list=$(remade "$2")
  if [ -z "$list" ]; then
    pass "$1: nothing remade"
  else
    fail "$1: $(echo "$list" | wc -l) targets remade"
    echo "$list" | head -n 20 | sed 's/^/  /'
  fi
}

mkdir -p "$work" || exit 1
work=$(realpath "$work")

# REFERENCE BUILD FOLDER
# An earlier run of the same commit, in a clone of its own, unless one is given.
if [ -z "$from" ]; then
  fresh_clone "$work/first" || { echo "FAIL clone"; exit 1; }
  run_make "$work/first" "$work/first.log" $targets || { echo "FAIL the reference build"; exit 1; }
  from=$work/first/build
fi
[ -d "$from/.content" ] || { echo "FAIL $from holds no content stamps"; exit 1; }

fresh_clone "$work/clone" || { echo "FAIL clone"; exit 1; }
clone=$work/clone

# The bad case lists the routing script as a plain prerequisite of the routing rule, so that
# rule depends on that file's date.
if [ $date_rule -eq 1 ]; then
  sed -i -e '/^$(PORT_DIR)\/5_route.odb:/s/ $(PORT_FLOW)\/route.tcl\(.*\))$/\1) $(PORT_FLOW)\/route.tcl/' \
    "$clone/flow/asrc_port/backend.mk"
  grep -qxF '$(PORT_DIR)/5_route.odb: $(call by_content,$(PORT_DIR)/4_cts.odb $(PORT_STAGE_INPUTS)) $(PORT_FLOW)/route.tcl' \
    "$clone/flow/asrc_port/backend.mk" || { echo "FAIL the bad case's edit"; exit 1; }
  echo "bad case: the routing rule depends on the date of flow/asrc_port/route.tcl"
fi

# Copies keep their dates, as the build folder of an earlier run has them. The check's own
# folder is left out where it lies inside the one given.
start=$SECONDS
mkdir -p "$clone/build"
for entry in "$from"/* "$from"/.[!.]*; do
  [ -e "$entry" ] || continue
  case $work/ in "$(realpath "$entry")"/*) continue ;; esac
  cp -a "$entry" "$clone/build/" || { echo "FAIL copy of $entry"; exit 1; }
done
echo "copied $from into $clone/build: $((SECONDS - start)) s"
for file in build/asrc_port/final.gds build/asrc_top/final.gds build/handoff/asrc_top/MANIFEST.txt; do
  [ -f "$clone/$file" ] || { echo "FAIL the copied build folder holds no $file"; exit 1; }
done

# CASE 1: FRESH CLONE WITH AN EARLIER BUILD FOLDER
run_make "$clone" "$work/fresh.log" $targets || fail "fresh clone: make failed"
expect_nothing_remade "fresh clone" "$work/fresh.log"
run_make "$clone" "$work/fresh_signoff.log" -n signoff || fail "fresh clone: make -n signoff failed"
expect_nothing_remade "fresh clone, make -n signoff" "$work/fresh_signoff.log"

# CASE 2: EVERY TRACKED FILE TOUCHED
# Files not yet committed are touched too.
git -C "$clone" ls-files -z --cached --others --exclude-standard | (cd "$clone" && xargs -0 touch)
run_make "$clone" "$work/touched.log" $targets || fail "every tracked file touched: make failed"
expect_nothing_remade "every tracked file touched" "$work/touched.log"

# CASE 3: ONE STAGE'S SCRIPT CHANGED
# check_change LABEL runs make after a change of the script and checks that the script's
# stage was remade, that no stage before it was, and that every target was remade for a
# stamp that this run rewrote, that is for the script or for an output remade after it.
check_change() {
  local label=$1 rule target reasons reason level="" index name before=0 stale=0
  local start=$work/$label.start stamp state level_name stage
  after=0
  touch "$start"
  sleep 1
  run_make "$clone" "$work/$label.log" $targets || fail "$label: make failed"
  remade "$work/$label.log" > "$work/$label.remade"

  while read -r rule target reasons; do
    case " $reasons " in *" $content/$changed_script.sha256 "*) ;; *) continue ;; esac
    read -r level index name < <(stage_of "$target"; echo)
    [ -n "$level" ] && break
  done < "$work/$label.remade"
  if [ -z "$level" ]; then
    fail "$label: no layout stage remade for $changed_script"
    return
  fi
  pass "$label: $level stage $name remade for $changed_script"

  while read -r rule target reasons; do
    read -r remade_level remade_index remade_name < <(stage_of "$target"; echo)
    if [ -n "$remade_name" ] && { [ "$level" = top -a "$remade_level" = port ] ||
        [ "$level" = "$remade_level" -a "$remade_index" -lt "$index" ]; }; then
      echo "  $target ($remade_level stage $remade_name) is before $name"
      before=$((before + 1))
    elif [ -n "$remade_name" ] && [ "$remade_name" != "$name" -o "$remade_level" != "$level" ]; then
      after=$((after + 1))
    fi
    [ "$reasons" = "target does not exist" ] && reasons=absent
    for reason in $reasons; do
      case $reason in
        "$content"/*) [ "$clone/$reason" -nt "$start" ] && continue ;;
      esac
      echo "  $target ($rule) remade for $reason, which is no content change of this run"
      stale=$((stale + 1))
    done
  done < "$work/$label.remade"
  [ $before -eq 0 ] && pass "$label: no stage before $name remade" \
    || fail "$label: $before targets before $name remade"
  [ $stale -eq 0 ] && pass "$label: every target remade for a content change of this run" \
    || fail "$label: $stale reasons that are no content change of this run"

  echo "$label: remade in order"
  cut -d ' ' -f 2 "$work/$label.remade" | sed 's/^/  /'
  echo "$label: outputs of the stages"
  for level_name in port top; do
    for stage in $([ $level_name = port ] && echo $port_stages || echo $top_stages); do
      stamp=$clone/$content/build/asrc_$level_name/$stage.sha256
      [ "$stage" = views ] && stamp=$clone/$content/build/asrc_$level_name/views/asrc_${level_name}_slow.lib.sha256
      if [ ! -f "$stamp" ]; then state="not stamped"
      elif [ "$stamp" -nt "$start" ]; then state="content changed"
      else state="content unchanged"; fi
      echo "  $level_name $stage: $state"
    done
  done
}

# First a comment line, which leaves the stage's output as it was when the tools are
# deterministic, so the stages after it have nothing to redo.
[ -f "$clone/$changed_script" ] || { echo "FAIL no script $changed_script"; exit 1; }
echo "# appended by the rebuild check" >> "$clone/$changed_script"
echo "a comment line appended to $changed_script"
check_change comment

# Then a property on the block ahead of the stage's last write_db, which changes the database
# and no other output. The stages that read it must be remade after it.
if grep -q '^write_db ' "$clone/$changed_script"; then
  line=$(grep -n '^write_db ' "$clone/$changed_script" | tail -n 1 | cut -d : -f 1)
  sed -i "${line}i odb::dbStringProperty_create [ord::get_db_block] rebuild_check changed" "$clone/$changed_script"
  echo "a block property written by $changed_script"
  check_change database
  [ "$after" -gt 0 ] && pass "database: $after stages after it remade" \
    || fail "database: no stage after it remade"
else
  echo "$changed_script writes no database, so its output is not changed"
fi

# Nothing may be left to remake.
run_make "$clone" "$work/again.log" $targets || fail "second run after the changes: make failed"
expect_nothing_remade "second run after the changes" "$work/again.log"

echo "rebuild check: $passed passed, $failed failed"
[ $failed -eq 0 ]
