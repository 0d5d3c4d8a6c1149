# ------------------------------------------------------------------------------
# steps.sh   Counted steps of the check scripts
# ------------------------------------------------------------------------------
# Sourced with the log folder as its argument. A script may define excerpt
# again to show another part of each log.

step_logs=$1
passed=0
failed=0

excerpt() {
  tail -n 4 "$1"
}

# record NAME STATUS: the verdict of a step whose output is in its log
record() {
  local name=$1
  local status=$2
  excerpt "$step_logs/$name.log"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name, exit $status, log $step_logs/$name.log"
  fi
}

# step NAME COMMAND...: runs COMMAND with its output in the log of NAME
step() {
  local name=$1
  shift
  echo "== $name: $*"
  "$@" > "$step_logs/$name.log" 2>&1
  record "$name" $?
}
