#!/bin/bash
set -u
root=$PWD
tools=$root/tools
rtl=()
for file in $RTL_FILES; do
  case $file in
    /*) rtl+=("$file") ;;
    *) rtl+=("$root/$file") ;;
  esac
done
cd "$EQUIV_DIR" || exit 1
status=0

job_top() {
  sed -n "s/^verilog_design1_top: '\(.*\)'$/\1/p" "$tools/equivalence_$1.yaml"
}

# JOB FOLDERS
# Each job reads its inputs from in/, one folder below the folder it runs in.
units=()
for part in $EQUIV_PARTS; do
  [ "$part" = top ] || units+=("$(job_top "$part")")
done
for part in $EQUIV_PARTS; do
  mkdir -p "$part/in"
  if ! cp "$tools/equivalence_$part.yaml" "$part/job.yaml" || ! cp cut/"$part".v "$part/in/net.v"; then
    echo "EQUIV $part: missing job file or cut netlist"
    status=1
    continue
  fi
  cp $KIT_LIBS "$part/in/"
  top=$(job_top "$part")
  options=()
  if [ "$part" = top ]; then
    for unit in "${units[@]}"; do
      options+=(--blackbox "$unit")
    done
    options+=(--remove-port scan_out)
  fi
  libs=()
  for lib in $KIT_LIBS; do
    libs+=(--lib "$lib")
  done
  if ! "$SYNTH" ref --top "$top" --threads 1 "${libs[@]}" "${options[@]}" -o "$part/in/ref.v" "${rtl[@]}" \
      > "$part/reference.log" 2>&1; then
    echo "EQUIV $part: the reference of $top failed, see $EQUIV_DIR/$part/reference.log"
    status=1
    continue
  fi
  touch "$part/ready"
done

# JOBS
for part in $EQUIV_PARTS; do
  [ -e "$part/ready" ] || continue
  (
    cd "$part" || exit 1
    start=$(date +%s)
    "$EQUIV" --config job.yaml > run.log 2>&1
    echo $? > exit
    echo $(( $(date +%s) - start )) > seconds
  ) &
done
wait

# RESULTS
printf "EQUIV %-14s %-20s %6s %9s  %s\n" part module exit seconds verdict
for part in $EQUIV_PARTS; do
  code=$(cat "$part/exit" 2>/dev/null || echo none)
  verdict=$(grep -o "Verdict: [A-Z-]*" "$part/run.log" 2>/dev/null | tail -1 | cut -d' ' -f2)
  printf "EQUIV %-14s %-20s %6s %9s  %s\n" "$part" "$(job_top "$part")" "$code" \
    "$(cat "$part/seconds" 2>/dev/null || echo -)" "${verdict:-none}"
  if [ "$code" != 0 ] || [ "$verdict" != EQUIVALENT ]; then
    status=1
  fi
done
exit $status
