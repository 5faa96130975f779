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

# Start a step's command in the background: NAME, then the command. A later
# step that runs "joined NAME" waits for it and counts it.
start() {
  local name=$1
  shift
  echo "== $name, started in the background"
  rm -f "$out/$name.status"
  ( "$@"; echo $? > "$out/$name.status" ) > "$out/$name.background.log" 2>&1 &
}

# Wait for a started command, print its output and return its status: NAME
joined() {
  local name=$1
  wait
  if [ ! -f "$out/$name.status" ]; then
    echo "$name left no status"
    return 1
  fi
  cat "$out/$name.background.log"
  return "$(cat "$out/$name.status")"
}

# The verdict word of a sign-off run's log: its name in out, by default the last run's
last_verdict() {
  grep -E '^SIGNOFF ' "$out/${1:-last_signoff.log}" | tail -n 1 | awk '{print $2}'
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
