# ------------------------------------------------------------------------------
# cases.sh   Verdicts of the negative case scripts
# ------------------------------------------------------------------------------
# Sourced once OUT is set. Every case log goes to OUT.

held=0
missed=0

# ------------------------------------------------------------------------------
# Cases judged by one report item
# ------------------------------------------------------------------------------

verdict() {
  local name=$1
  local passed=$2
  local detail=$3
  if [ "$passed" -eq 1 ]; then
    held=$((held + 1))
    echo "PASS  $name: $detail"
  else
    missed=$((missed + 1))
    echo "FAIL  $name: $detail"
  fi
}

# run LOG COMMAND...: the command's exit status, with its output in LOG
run() {
  local log=$1
  shift
  "$@" > "$log" 2>&1
}

# bad NAME ITEM CLEAN_LOG COMMAND...: exit 1 with ITEM failing, where it passed on the clean input
bad() {
  local name=$1
  local item=$2
  local clean=$3
  shift 3
  local log=$OUT/$name.log
  run "$log" "$@"
  local status=$?
  if ! grep -q "^PASS  $item" "$clean"; then
    verdict "$name" 0 "the clean input does not pass '$item', so this case shows nothing"
  elif [ "$status" -eq 1 ] && grep -q "^FAIL  $item" "$log"; then
    verdict "$name" 1 "$(grep -m1 "^FAIL  $item" "$log" | sed 's/  */ /g')"
  else
    verdict "$name" 0 "exit $status, '$item' not failed, log $log"
  fi
}

# unreadable NAME COMMAND...: exit 2
unreadable() {
  local name=$1
  shift
  local log=$OUT/$name.log
  run "$log" "$@"
  local status=$?
  verdict "$name" $((status == 2)) "exit $status, $(grep -m1 '^ERROR' "$log" | cut -c1-160 || echo "no ERROR line, log $log")"
}

# clean NAME COMMAND...: the run that the bad inputs are compared with. Its
# verdict is only reported, since the design may still miss a target.
clean() {
  local name=$1
  shift
  local log=$OUT/$name.log
  run "$log" "$@"
  echo "NOTE  $name: exit $?, $(tail -n 1 "$log")"
}

# ------------------------------------------------------------------------------
# Cases judged by exit status and log lines
# ------------------------------------------------------------------------------

# expect NAME WANTED STATUS LOG PATTERN...: STATUS must be WANTED, and every
# PATTERN must appear in LOG.
expect() {
  local name=$1
  local wanted=$2
  local status=$3
  local log=$4
  shift 4
  local missing=""
  for pattern in "$@"; do
    grep -qE -- "$pattern" "$log" || missing="$missing [$pattern]"
  done
  if [ "$status" -eq "$wanted" ] && [ -z "$missing" ]; then
    held=$((held + 1))
    echo "NEGATIVE PASS $name: exit $status as wanted"
  else
    missed=$((missed + 1))
    echo "NEGATIVE FAIL $name: exit $status (wanted $wanted), missing:${missing:- none}, log $log"
  fi
}

# not_shown NAME DETAIL: a case whose bad input could not be made or tried
not_shown() {
  missed=$((missed + 1))
  echo "NEGATIVE FAIL $1: $2"
}

# The count in OUT/negative.rpt and the exit status of the whole script
summary() {
  echo "negative checks failed as wanted: $held, not as wanted: $missed" > "$OUT/negative.rpt"
  if [ "$missed" -eq 0 ]; then
    echo "NEGATIVE PASS: $held bad inputs, each failed as it must"
    exit 0
  fi
  echo "NEGATIVE FAIL: $missed of $((held + missed)) bad inputs were not failed as they must be"
  exit 1
}
