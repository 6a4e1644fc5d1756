#!/usr/bin/env bash
set -euo pipefail

activity=""
from_ps=""
while [ $# -gt 0 ]; do
  case "$1" in
    --files) files=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --activity) activity=$2; shift 2 ;;
    --from-ps) from_ps=$2; shift 2 ;;
    --) shift; break ;;
    *) echo "power_sim.sh: unknown argument $1" >&2; exit 2 ;;
  esac
done
if [ -z "${files:-}" ] || [ -z "${top:-}" ] || [ -z "${design:-}" ] || [ -z "${work:-}" ]; then
  echo "power_sim.sh: --files, --top, --design and --work are required" >&2
  exit 2
fi
if [ -n "$activity" ] && [ -z "$from_ps" ]; then
  echo "power_sim.sh: --activity needs --from-ps" >&2
  exit 2
fi

# poppy writes no activity for the pins of a module under `celldefine or with a specify block, and
# the analysis reads activity by pin. The kit's models are therefore run from copies without
# either, which -nospecify makes no different in behaviour.
mkdir -p "$work/models"
list="$work/$top.$$.f"
: > "$list"
while read -r file; do
  [ -n "$file" ] || continue
  if grep -q 'celldefine\|specify' "$file"; then
    copy="$work/models/$(basename "$file")"
    temporary=$(mktemp "$copy.XXXXXX")
    perl -0pe 's/^\s*`(end)?celldefine\b.*$//mg; s/\bspecify\b.*?\bendspecify\b//sg' "$file" > "$temporary"
    mv -f "$temporary" "$copy"
    echo "$copy" >> "$list"
  else
    echo "$file" >> "$list"
  fi
done < "$files"

# The SRAM models drive x between reads. The design runs in two states with x taken as 0, as a
# two-state simulator takes it, so that no pin spends part of the window unknown.
options=(sim -f "$list" --top "$top" -nospecify --x-initial 0 --two-state=0 --two-state-scope "$design"
  --threads 1)
if [ -n "$activity" ]; then
  options+=(--activity "$activity" --activity-scope "$design" --activity-from "$from_ps")
fi
status=0
poppy "${options[@]}" "$@" || status=$?
rm -f "$list"
exit $status
