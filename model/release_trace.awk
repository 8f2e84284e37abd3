# Turns a release.m counterexample into one line of inputs and events per cycle

function flush(    s, p, key, text, events, successor, changed, before) {
    if (!in_rule)
        return
    changed = 0
    for (key in d) {
        before[key] = state[key]
        state[key] = d[key]
        changed = 1
    }
    events = ""

    # A rule that fails an assertion changes nothing in the trace.
    if (!changed && failure ~ /^assertion /) {
        printf "%5s  %-34s %s\n", label, inputs, failure
        in_rule = 0
        return
    }

    # allocation
    for (s = 0; s < SLOTS; s++)
        if (d["rows[" s "].pending"] == "true") {
            text = "slot " s " allocated"
            if (state["rows[" s "].pred_live"] == "true")
                text = text " behind slot " state["rows[" s "].pred"]
            events = add(events, text)
        }

    # C4 waits
    for (p = 0; p < SLOTS; p++)
        if (("link_memory[" p "].successor") in d && d["link_memory[" p "].successor"] != "Undefined")
            events = add(events, "slot " d["link_memory[" p "].successor"] " waits, record into slot " p)

    # retirement
    for (s = 0; s < SLOTS; s++)
        if (d["rows[" s "].pending"] == "false") {
            text = (s == candidate ? "slot " s " released" : "slot " s " bypasses")
            successor = state["link_memory[" s "].successor"]
            if (state["inserting.valid"] == "true" && state["inserting.slot"] == s)
                text = text ", linked, into the walk queue"
            else if (state["rows[" s "].linked"] != "true")
                text = text ", nothing linked"
            else if (state["candidate.valid"] == "true" && state["candidate.slot"] == successor)
                text = text ", successor taken"
            else
                text = text ", its record left unread"
            events = add(events, text)
        }

    # walk reads used
    if (d["free_walk.valid"] == "true")
        events = add(events, "walk record of slot " state["free_walk.slot"] " taken")

    # frees and predecessor bits
    for (s = 0; s < SLOTS; s++) {
        if (d["rows[" s "].free"] == "true")
            events = add(events, "slot " s " freed")
        if (d["rows[" s "].pred_live"] == "false" && before["rows[" s "].pred_live"] == "true")
            events = add(events, "slot " s " drops its predecessor")
    }

    # candidate
    if (("candidate.valid") in d || ("candidate.slot") in d) {
        if (state["candidate.valid"] == "true")
            candidate = state["candidate.slot"]
        else
            candidate = -1
        events = add(events, candidate < 0 ? "no candidate" : "candidate slot " candidate)
    }

    # link memory read addressed in this cycle, data in the next
    if (state["port.chain"] == "true")
        events = add(events, "reads slot " state["port.slot"] "'s own record")
    else if (state["port.walk"] == "true")
        events = add(events, "reads walk slot " state["port.slot"])

    printf "%5s  %-34s %s\n", label, inputs, (events == "" ? "-" : events)
    delete d
    in_rule = 0
}

function add(list, text) {
    return list == "" ? text : list "; " text
}

BEGIN {
    candidate = -1
    cycle = 0
    if (SLOTS == "")
        SLOTS = 4
}

/^The following is the error trace/ {
    getline
    getline
    sub(/^[ \t]+/, "")
    sub(/^Assertion failed: [^ ]* /, "assertion ")
    failure = $0
    print "# Result: " failure
    print "#"
    printf "%5s  %-34s %s\n", "cycle", "inputs", "events at the end of the cycle"
    next
}

/^Startstate/ {
    in_start = 1
    next
}

/^Rule "cycle"/ {
    flush()
    in_start = 0
    in_rule = 1
    cycle++
    label = cycle
    match($0, /response: [0-9]+/)
    response = substr($0, RSTART + 10, RLENGTH - 10) + 0
    match($0, /descriptor: [0-9]+/)
    descriptor = substr($0, RSTART + 12, RLENGTH - 12) + 0
    inputs = ""
    if (descriptor > 0)
        inputs = add(inputs, "descriptor line " descriptor - 1)
    if (response == 1)
        inputs = add(inputs, "unordered response")
    else if (response > 1)
        inputs = add(inputs, (state["rows[" response - 2 "].arrived"] == "true" ? "second " : "") \
                             "response slot " response - 2)
    if ($0 ~ /stall: true/)
        inputs = add(inputs, "FIFO stall")
    if ($0 ~ /stale_hint: true/)
        inputs = add(inputs, "stale hint set")
    if (inputs == "")
        inputs = "-"
    next
}

/^Rule / {
    flush()
    in_start = 0
    name = $0
    sub(/^Rule "/, "", name)
    sub(/".*/, "", name)
    printf "%5s  %-34s %s\n", "", "(" name ")", "-"
    next
}

/^End of the error trace/ {
    flush()
    exit
}

/^[a-z_]+[][a-z_0-9.]*:/ {
    key = $0
    sub(/:.*/, "", key)
    value = $0
    sub(/^[^:]*:/, "", value)
    if (in_start)
        state[key] = value
    else if (in_rule)
        d[key] = value
}
