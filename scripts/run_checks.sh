#!/usr/bin/env bash
# Run make targets as checks
set -u

log_dir=${CHECK_LOGS:-build/ci}
pending=signoff/pending
mkdir -p "$log_dir"

passed=0
failed=0
open=0
unlisted=()

for target in "$@"; do
  log="$log_dir/$target.log"
  echo "=== $target"
  start=$SECONDS
  if make --no-print-directory "$target" > "$log" 2>&1; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
    tail -15 "$log" | sed 's/^/    /'
    # A failure listed in the pending file is an open item, not a new fault
    if [[ -f $pending ]] && grep -qE "^$target([[:space:]]|$)" "$pending"; then
      open=$((open + 1))
    else
      unlisted+=("$target")
    fi
  fi
  grep -hE '^(SIGNOFF|l2s_[a-z]+:)' "$log" | tail -3 | sed 's/^/    /'
  echo "$verdict $target ($((SECONDS - start)) s, log $log)"
done

if ((open)); then
  echo "$open of the failures are open items in $pending"
fi
if ((${#unlisted[@]})); then
  echo "failed and not pending: ${unlisted[*]}"
fi
echo "$passed passed, $failed failed"
((${#unlisted[@]} == 0))
