set -u
cd "$(dirname "${BASH_SOURCE[0]}")/../.."
missed=0

# Builds a bad database with an OpenROAD script, from SOURCE into BROKEN.
build_input() {
  local label=$1 script=$2 source=$3 broken=$4
  shift 4
  if [ ! -f "$source" ]; then
    echo "FAIL fault $label: $source does not exist, so no bad input was built"
    missed=$((missed + 1))
    return 1
  fi
  if ! env SOURCE="$source" BROKEN="$broken" "$@" timeout 900 openroad -exit -no_init -threads 2 $script \
         > "${broken%.*}.build.log" 2>&1 < /dev/null || [ ! -f "$broken" ]; then
    echo "FAIL fault $label: could not build $broken (see ${broken%.*}.build.log)"
    missed=$((missed + 1))
    return 1
  fi
  grep -h '^BUILT' "${broken%.*}.build.log" | sed "s/^BUILT/     $label:/"
}

# Runs a check with its output in a log, and returns its status.
run_check() {
  local log=$1
  shift
  timeout 900 "$@" > "$log" 2>&1 < /dev/null
}

# A bad input must give a non-zero status and a FAIL line of the planted item.
expect_failure() {
  local label=$1 status=$2 item=$3 log=$4
  local line
  line=$(grep -m1 "^FAIL $item" "$log")
  if [ "$status" -ne 0 ] && [ -n "$line" ]; then
    echo "PASS fault $label: $line"
  else
    echo "FAIL fault $label: status $status and no 'FAIL $item' line (see $log)"
    missed=$((missed + 1))
  fi
}

# The untouched input must pass the planted item, or its failure proves nothing.
expect_pass() {
  local label=$1 item=$2 log=$3
  if grep -q "^PASS $item" "$log" && ! grep -q "^FAIL $item" "$log"; then
    echo "PASS fault $label: $(grep -m1 "^PASS $item" "$log")"
  else
    echo "FAIL fault $label: the control does not pass $item (see $log)"
    missed=$((missed + 1))
  fi
}
