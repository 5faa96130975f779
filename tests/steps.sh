# Step runner shared by the CI and sign-off scripts: set out first

passed=0
failed=0
failures=()

# Run one step: NAME, then the command
step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local begin=$SECONDS
  echo "== $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - begin)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - begin)) s; last lines of $log:"
    tail -n 15 "$log" | sed 's/^/   | /'
  fi
}

# The verdict word of the last sign-off run
last_verdict() {
  grep -E '^SIGNOFF ' "$out/last_signoff.log" | tail -n 1 | awk '{print $2}'
}

# Print the totals and fail when a step failed
finish_steps() {
  echo
  if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
  fi
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
