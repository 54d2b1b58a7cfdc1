# CI steps side by side

ci_steps=0
ci_jobs=
ci_placement=
ci_start=$(date +%s)
rm -rf "$ci_dir/steps" "$ci_dir/logs" "$ci_dir/steps.txt"
mkdir -p "$ci_dir/steps" "$ci_dir/logs"
: > "$ci_dir/steps/names"

# Print lines as one block, whatever the other lanes print meanwhile
ci_print() {
    flock "$ci_dir/steps/print.lock" cat
}

# Rename a file into place, because other lanes poll for it and may read it at any moment
ci_write() {
    cat > "$1.new" && mv "$1.new" "$1"
}

# Record a step that did not run
ci_not_run() {
    printf "ci: %-28s %-7s %5s (%s)\n" "$2" FAILED - "$3" | ci_write "$ci_dir/steps/$1.line"
    ci_print < "$ci_dir/steps/$1.line"
    echo FAILED | ci_write "$ci_dir/steps/$1.result"
}

ci_wait() {
    while [ ! -f "$ci_dir/steps/$1.result" ]; do
        sleep 1
    done
}

# Run one step after the one that it follows, its output kept in a log of its own
ci_run() {
    number=$1
    name=$2
    after=$3
    kind=$4
    shift 4
    log=$ci_dir/logs/$(echo "$name" | tr ' ' _).log
    if [ -n "$after" ]; then
        ci_wait "$after"
    fi
    if [ "$kind" = placed ]; then
        ci_wait "$ci_placement"
        if [ "$(cat "$ci_dir/steps/$ci_placement.result")" != passed ]; then
            ci_not_run "$number" "$name" "no placed design"
            return
        fi
    fi
    if [ -f "$ci_dir/steps/stop" ]; then
        ci_not_run "$number" "$name" "not run, CI was stopped"
        return
    fi

    echo "ci: $name started" | ci_print
    start=$(date +%s)
    echo "$start $name" > "$ci_dir/steps/$number.start"

    # Run the step in a process group of its own, which the time limit and an interrupt end whole
    timeout --kill-after=60 "$ci_step_limit" "$@" > "$log" 2>&1 < /dev/null &
    echo $! > "$ci_dir/steps/$number.pid"
    wait $!
    status=$?
    rm -f "$ci_dir/steps/$number.pid"
    seconds=$(($(date +%s) - start))

    result=passed
    note=
    if [ $status -ne 0 ]; then
        result=FAILED
    fi
    if [ $status -eq 124 ] || [ $status -eq 137 ]; then
        note=" (stopped at the limit of $ci_step_limit s)"
    fi

    # Read the processor time of the step from the shell's own count, which a pipe would not see
    times > "$ci_dir/steps/$number.times"
    processor=$(awk 'NR == 2 { gsub(/[ms]/, " "); print int($1 * 60 + $2 + $3 * 60 + $4) }' "$ci_dir/steps/$number.times")
    echo "ci: $name took $seconds s and $processor s of processor time" >> "$log"
    printf "ci: %-28s %-7s %5d s%s\n" "$name" $result $seconds "$note" | ci_write "$ci_dir/steps/$number.line"
    { echo "ci: $name"; cat "$log"; cat "$ci_dir/steps/$number.line"; } | ci_print
    echo $result | ci_write "$ci_dir/steps/$number.result"
}

# Declare a step: its kind, its name, the step that it follows or -, and its command
ci_declare() {
    kind=$1
    name=$2
    after=$3
    shift 3
    after_number=
    if [ "$after" != - ]; then
        after_number=$(awk -F '\t' -v name="$after" '$2 == name { print $1 }' "$ci_dir/steps/names")
    fi
    ci_steps=$((ci_steps + 1))
    printf '%s\t%s\n' $ci_steps "$name" >> "$ci_dir/steps/names"
    if [ "$kind" = placement ]; then
        ci_placement=$ci_steps
    fi
    if [ "$after" != - ] && [ -z "$after_number" ]; then
        ci_not_run $ci_steps "$name" "follows '$after', which is not declared before it"
        return
    fi
    if [ "$kind" = placed ] && [ -z "$ci_placement" ]; then
        ci_not_run $ci_steps "$name" "no placement step declared before it"
        return
    fi
    ( ci_run $ci_steps "$name" "$after_number" "$kind" "$@" ) &
    ci_jobs="$ci_jobs $!"
}

step() {
    ci_declare plain "$@"
}

placement_step() {
    ci_declare placement "$@"
}

placed_step() {
    ci_declare placed "$@"
}

# Name the running steps every five minutes while CI waits
ci_heartbeat() {
    last=$(date +%s)
    while [ ! -f "$ci_dir/steps/done" ]; do
        sleep 1
        now=$(date +%s)
        if [ $((now - last)) -lt 300 ]; then
            continue
        fi
        last=$now
        running=
        for start_file in "$ci_dir"/steps/*.start; do
            [ -f "$start_file" ] || continue
            number=$(basename "$start_file" .start)
            [ -f "$ci_dir/steps/$number.result" ] && continue
            read -r start name < "$start_file"
            running="$running, $name for $(((now - start) / 60)) min"
        done
        if [ -n "$running" ]; then
            echo "ci: $(((now - ci_start) / 60)) min in, running: ${running#, }" | ci_print
        fi
    done
}

# Stop on an interrupt: no further step starts, and the running ones are ended
ci_interrupt() {
    echo "ci: interrupted, ending the running steps" | ci_print
    touch "$ci_dir/steps/stop"
    for pid_file in "$ci_dir"/steps/*.pid; do
        [ -f "$pid_file" ] && kill -TERM -"$(cat "$pid_file")" 2>/dev/null
    done
}

trap ci_interrupt INT TERM

# Wait for every step, then list them in the order declared and count them
finish() {
    ci_heartbeat &
    heartbeat=$!
    for job in $ci_jobs; do
        wait "$job"
    done
    wait $ci_jobs
    touch "$ci_dir/steps/done"
    wait $heartbeat

    passed=0
    failed=0
    number=1
    while [ $number -le $ci_steps ]; do
        if [ ! -f "$ci_dir/steps/$number.line" ]; then
            name=$(awk -F '\t' -v number=$number '$1 == number { print $2 }' "$ci_dir/steps/names")
            printf "ci: %-28s %-7s %5s (no result)\n" "$name" FAILED - > "$ci_dir/steps/$number.line"
        fi
        cat "$ci_dir/steps/$number.line" >> "$ci_dir/steps.txt"
        if [ "$(cat "$ci_dir/steps/$number.result" 2>/dev/null)" = passed ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
        number=$((number + 1))
    done
    echo
    cat "$ci_dir/steps.txt"
    echo "ci: all steps took $(($(date +%s) - ci_start)) s"
    echo "$passed passed, $failed failed"
    [ $failed -eq 0 ]
}
