# VERDICT OF A SIGN-OFF RUN
# Prints the run's last verdict line and returns 0 only for SIGNOFF PASS with exit status 0.
signoff_verdict() {
  local log=$1
  local status=$2
  local verdict=""
  if [ -f "$log" ]; then
    verdict=$(grep '^SIGNOFF ' "$log" | tail -1)
  fi
  if [ -z "$verdict" ]; then
    echo "no verdict (exit $status)"
    return 1
  fi
  if [ "${verdict#SIGNOFF PASS }" = "$verdict" ] || [ "$status" -ne 0 ]; then
    echo "$verdict (exit $status)"
    return 1
  fi
  echo "$verdict"
  return 0
}
