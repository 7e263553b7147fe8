#!/usr/bin/env bash
# usage: scripts/stage.sh NAME SCOPE "UPSTREAM..." COMMAND...
#
# Runs COMMAND as the step NAME of make signoff, or keeps the result of an earlier run of the same step when
# nothing it reads has changed, so that a build stopped at the end of a session goes on from its last finished step.
# A step is kept only when its key is the one recorded after it last ended. The key is the content (never the date)
# of the committed files in SCOPE ('flow': the RTL, the design lists, the flow but its ECO scripts, and the view
# read-back; 'eco': those and the ECO scripts; 'signoff': those and the sign-off configuration, bench and tests;
# a partition step's 'flow' and 'eco' hold only the partition's own RTL, design list and flow, and a top step's
# leave out its bench), the command line, the tools' versions, and the run marks of the UPSTREAM steps, which change
# whenever an upstream step runs again. A kept step prints the tail of its earlier output and ends with its earlier
# exit status. A step that was stopped before it ended, or a flow step that
# failed, left no record and runs again from its start. Records are in HSR_STAGE_DIR (build/stages).
set -uo pipefail

if [ $# -lt 4 ]; then
  echo "usage: scripts/stage.sh NAME SCOPE \"UPSTREAM...\" COMMAND..." >&2
  exit 2
fi
name=$1; scope=$2; upstream=$3; shift 3
dir=${HSR_STAGE_DIR:-build/stages}
mkdir -p "$dir" || exit 2

# The ECO's scripts are read by the ECO steps alone, so a change to them leaves the stages before the ECO standing.
eco_files=(':!flow/common/eco.tcl' ':!flow/common/eco_route.tcl' ':!flow/common/clock_trim.tcl')
case $scope in
  flow)    paths=(rtl designs flow ':!flow/checks.mk' "${eco_files[@]}" scripts/check_views.tcl scripts/check_gds.py) ;;
  eco)     paths=(rtl designs flow ':!flow/checks.mk' scripts/check_views.tcl scripts/check_gds.py) ;;
  signoff) paths=(rtl designs flow ':!flow/checks.mk' scripts/check_views.tcl scripts/check_gds.py signoff tb tests model) ;;
  *) echo "stage $name: unknown scope $scope" >&2; exit 2 ;;
esac

# A partition step (named part-...) reads only the partition's RTL, its design file and flow, the common flow and the
# two scripts that write its views for the top, so a change to the top's RTL or flow leaves the partition standing.
case $name in
  part-*)
    part_rtl=$(python3 flow/common/design_files.py designs/hsr_part.json) || { echo "stage $name: no partition RTL list" >&2; exit 2; }
    kept=()
    for path in "${paths[@]}"; do
      case $path in
        rtl) kept+=($part_rtl rtl/macros) ;;
        designs) kept+=(designs/hsr_part.json) ;;
        flow) kept+=(flow/Makefile flow/common flow/hsr_part flow/hsr_top/part_views.sh flow/hsr_top/part_latency.py) ;;
        *) kept+=("$path") ;;
      esac
    done
    paths=("${kept[@]}") ;;
esac

# The top's flow reads its design list but not its bench, so a flow or ECO step keys on the list without the bench.
case $scope:$name in
  flow:part-*|eco:part-*|signoff:*) ;;
  *)
    paths=("${paths[@]/#designs/designs/hsr_part.json}")
    bench_free=$(python3 -c 'import hashlib, json, sys; design = json.load(open(sys.argv[1])); design.pop("bench"); print(hashlib.sha256(json.dumps(design, sort_keys=True).encode()).hexdigest(), sys.argv[1], "without its bench")' designs/hsr_top.json) \
      || { echo "stage $name: cannot read designs/hsr_top.json" >&2; exit 2; } ;;
esac

files=$(git ls-files -z -- "${paths[@]}" | xargs -0 sha256sum) || { echo "stage $name: cannot list the committed files" >&2; exit 2; }
files+=${bench_free:+$'\n'$bench_free}
[ -n "$files" ] || { echo "stage $name: no committed file in scope $scope" >&2; exit 2; }
tools=$( { openroad -version; yosys -V; klayout -v; signoff --version; } 2>&1 ) || { echo "stage $name: a tool is missing" >&2; exit 2; }
marks=""
for step in $upstream; do
  [ -f "$dir/$step.done" ] || { echo "stage $name: upstream step $step has not ended" >&2; exit 2; }
  marks+="$step $(sed -n 's/^run //p' "$dir/$step.done")"$'\n'
done
key=$(printf '%s\n--\n%s\n--\n%s\n--\n%s\n' "$files" "$*" "$tools" "$marks" | sha256sum | cut -d' ' -f1)

record=$dir/$name.done
log=$dir/$name.log
if [ -f "$record" ] && [ "$(sed -n 's/^key //p' "$record")" = "$key" ]; then
  rc=$(sed -n 's/^rc //p' "$record")
  echo "stage $name: kept from its run of $(sed -n 's/^ended //p' "$record") (same inputs), exit status $rc"
  tail -40 "$log"
  exit "$rc"
fi

rm -f "$record"
echo "stage $name: running ($*)"
start=$(date -u +%FT%TZ)
"$@" 2>&1 | tee "$log"
rc=${PIPESTATUS[0]}
# A flow step is recorded only when it passed, and a sign-off step when it ended with its own verdict (a status
# under 128, not a signal), so that a step stopped or killed runs again.
if [ "$scope" != signoff ] && [ "$rc" -ne 0 ] || [ "$rc" -ge 128 ]; then
  echo "stage $name: exit status $rc, not recorded"
  exit "$rc"
fi
{
  echo "key $key"
  echo "run $start $(od -An -N8 -tx8 /dev/urandom | tr -d ' ')"
  echo "ended $(date -u +%FT%TZ)"
  echo "rc $rc"
} > "$record.tmp" && mv "$record.tmp" "$record"
exit "$rc"
