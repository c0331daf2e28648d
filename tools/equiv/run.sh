#!/usr/bin/env bash
set -uo pipefail

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so the job runs in the resolved folder with its inputs in in/.
folder=$(realpath -m "$1")
netlist=$2
reference=$3
stages=$4
shift 4
libraries=("$@")
if [ -z "${EQUIV_RUN:-}" ]; then
  echo "equiv: FAIL, EQUIV_RUN names no checker"
  exit 5
fi

# job folder
rm -rf "$folder"
mkdir -p "$folder/in"
cp "$netlist" "$folder/in/net.v" || exit 5
cp "$reference" "$folder/in/ref.v" || exit 5
cp "$reference.boxes" "$folder/in/ref.v.boxes" || exit 5
cp "${libraries[@]}" "$folder/in/" || exit 5
cp "$(dirname "$0")/job.yaml" "$folder/job.yaml" || exit 5
if [ -n "$stages" ]; then
  cp -r "$stages" "$folder/in/stages" || exit 5
  echo "hints: ['in/stages']" >> "$folder/job.yaml"
fi

# The job stops itself at budget_wall_s. The time-out only catches a hang.
budget=$(sed -n 's/^budget_wall_s: *//p' "$folder/job.yaml")
start=$(date +%s)
(cd "$folder" && timeout $((budget + 120)) $EQUIV_RUN job.yaml > eqcheck.out 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))

verdict=$(grep -o 'Verdict: .*' "$folder/eqcheck.out" | tail -1)
echo "${verdict:-no verdict, see $folder/eqcheck.out}"

# exits 0 and 1 count only with their verdicts
if [ $status -eq 0 ] && [[ $verdict != "Verdict: EQUIVALENT"* ]]; then
  status=5
elif [ $status -eq 1 ] && [[ $verdict != "Verdict: NOT-EQUIVALENT"* ]]; then
  status=5
fi
case $status in
  0) echo "equiv: PASS ($seconds s)" ;;
  1) echo "equiv: FAIL, not equivalent ($seconds s)" ;;
  2) echo "equiv: FAIL, no answer ($seconds s)" ;;
  124) echo "equiv: FAIL, timed out after $seconds s" ;;
  *) echo "equiv: FAIL, exit $status ($seconds s)" ;;
esac
exit $status
