#!/usr/bin/env bash
# Run make targets as checks
set -u

log_dir=${CHECK_LOGS:-build/ci}
pending=signoff/pending
jobs=${CHECK_JOBS:-8}
mkdir -p "$log_dir"
begin=$(date +%s)

# Read each check as TARGET or TARGET:BEFORE,BEFORE, where ~BEFORE only orders
targets=()
declare -A before=() verdict=() seconds=() started=()
for word in "$@"; do
  target=${word%%:*}
  targets+=("$target")
  before[$target]=""
  if [[ $word == *:* ]]; then
    before[$target]=${word#*:}
  fi
done

is_listed() {
  [[ -f $pending ]] && grep -qE "^$1([[:space:]]|$)" "$pending"
}

# Judge one finished check from its exit code and log
finish() {
  local target=$1 status=$2 log="$log_dir/$1.log"
  seconds[$target]=$(($(date +%s) - started[$target]))
  if ((status != 0)); then
    verdict[$target]=FAIL
  elif grep -qE '^N/A +lock ' "$log"; then
    # A lock check that found nothing to compare leaves the locked limits unchecked
    verdict[$target]=FAIL
    echo "the lock check compared nothing" >> "$log"
  elif grep -qE '^SIGNOFF (OPEN|.*; open: )' "$log"; then
    # The command passes a run whose failures are all on its own pending list
    verdict[$target]=OPEN
  else
    verdict[$target]=PASS
  fi
  echo "${verdict[$target]} $target (${seconds[$target]} s, log $log)"
  if [[ ${verdict[$target]} != PASS ]]; then
    tail -15 "$log" | sed 's/^/    /'
  fi
  grep -hE '^(SIGNOFF|l2s_[a-z]+:|equivalence check exit)' "$log" | tail -3 | sed 's/^/    /'
}

# Start each check once the checks before it are done, at most $jobs at a time
declare -A running=()
while true; do
  for target in "${targets[@]}"; do
    [[ -n ${verdict[$target]:-} || -n ${started[$target]:-} ]] && continue
    ((${#running[@]} < jobs)) || break
    ready=1
    blocked=""
    for first in ${before[$target]//,/ }; do
      # ~NAME waits for NAME to end whatever its verdict: for a check that reads what a sign-off
      # run left, even a failed one
      if [[ $first == "~"* ]]; then
        [[ -n ${verdict[${first#"~"}]:-} ]] || ready=0
        continue
      fi
      case ${verdict[$first]:-} in
        "") ready=0 ;;
        FAIL) blocked=$first ;;
      esac
    done
    ((ready)) || continue
    if [[ -n $blocked ]]; then
      started[$target]=$(date +%s)
      echo "not run: $blocked failed" > "$log_dir/$target.log"
      finish "$target" 1
      continue
    fi
    echo "start $target"
    started[$target]=$(date +%s)
    make --no-print-directory "$target" > "$log_dir/$target.log" 2>&1 < /dev/null &
    running[$!]=$target
  done
  ((${#running[@]})) || break
  wait -n -p done_pid "${!running[@]}"
  status=$?
  finish "${running[$done_pid]}" "$status"
  unset "running[$done_pid]"
done

# Summary in the order given
passed=0
failed=0
unlisted=()
echo
printf '%-26s %-5s %6s\n' check verdict seconds
for target in "${targets[@]}"; do
  printf '%-26s %-5s %6s\n' "$target" "${verdict[$target]}" "${seconds[$target]}"
  if [[ ${verdict[$target]} == PASS ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    # A failure listed in the pending file is an open item, not a new fault
    if [[ ${verdict[$target]} == FAIL ]] && ! is_listed "$target"; then
      unlisted+=("$target")
    fi
  fi
done

# Own rows of the pending file must name a check that still fails
if [[ -f $pending ]]; then
  while read -r key _; do
    [[ -z $key || $key == \#* || $key == *:* ]] && continue
    if [[ ${verdict[$key]:-} == PASS ]]; then
      echo "stale row in $pending: $key passes, so the row must go"
      unlisted+=("$key")
      passed=$((passed - 1))
      failed=$((failed + 1))
    fi
  done < "$pending"
fi
if ((failed > ${#unlisted[@]})); then
  echo "$((failed - ${#unlisted[@]})) of the failures are listed open items"
fi
if ((${#unlisted[@]})); then
  echo "failed and not pending: ${unlisted[*]}"
fi
echo "checks took $(($(date +%s) - begin)) s on $jobs slots"
echo "$passed passed, $failed failed"
((${#unlisted[@]} == 0))
