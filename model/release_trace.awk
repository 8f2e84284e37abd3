# Turns a release.m counterexample into one line of inputs and events per cycle

function flush(    s, p, text, events) {
    if (!in_rule)
        return
    events = ""

    # allocation
    for (s = 0; s < SLOTS; s++)
        if (v["slots[" s "].free"] == "false") {
            text = "slot " s " allocated"
            if (v["slots[" s "].pred_valid"] == "true")
                text = text " behind slot " v["slots[" s "].pred"]
            events = add(events, text)
        }

    # C4 waits
    for (p = 0; p < SLOTS; p++)
        if (("link_memory[" p "].successor") in v && v["link_memory[" p "].successor"] != "Undefined")
            events = add(events, "slot " v["link_memory[" p "].successor"] " waits, record into slot " p)

    # retirement
    for (s = 0; s < SLOTS; s++)
        if (v["slots[" s "].pending"] == "false") {
            text = (s == candidate ? "slot " s " released" : "slot " s " bypasses")
            if (v["slots[" s "].walk"] == "true")
                text = text ", linked, into the walk vector"
            else if (v["slots[" s "].freeing"] == "FREE_EMPTY")
                text = text ", nothing linked"
            else if (v["slots[" s "].freeing"] == "FREE_READ")
                text = text ", successor taken"
            events = add(events, text)
        }

    # walk reads
    for (s = 0; s < SLOTS; s++)
        if (v["slots[" s "].walk"] == "false" && v["slots[" s "].freeing"] == "FREE_READ")
            events = add(events, "walk read of slot " s)

    # frees
    for (s = 0; s < SLOTS; s++) {
        if (v["slots[" s "].free"] == "true")
            events = add(events, "slot " s " freed")
        if (v["slots[" s "].pred_valid"] == "false" && !(("slots[" s "].free") in v))
            events = add(events, "slot " s " drops its predecessor")
    }

    if (v["registered.valid"] == "true")
        events = add(events, "read register holds slot " v["registered.slot"] " (linked " v["registered.linked"] ")")

    if (("candidate.valid") in v || ("candidate.slot") in v) {
        if (v["candidate.valid"] == "false")
            candidate = -1
        else if (("candidate.slot") in v)
            candidate = v["candidate.slot"]
        events = add(events, candidate < 0 ? "no candidate" : "candidate slot " candidate)
    }

    printf "%5s  %-28s %s\n", label, inputs, (events == "" ? "-" : events)
    delete v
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
    failure = $0
    print "# Result: " failure
    print "#"
    printf "%5s  %-28s %s\n", "cycle", "inputs", "events at the end of the cycle"
    next
}

/^Rule "cycle"/ {
    flush()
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
        inputs = add(inputs, "response slot " response - 2)
    if ($0 ~ /stall: true/)
        inputs = add(inputs, "FIFO stall")
    if (inputs == "")
        inputs = "-"
    next
}

/^Rule / {
    flush()
    name = $0
    sub(/^Rule "/, "", name)
    sub(/".*/, "", name)
    printf "%5s  %-28s %s\n", "", "(" name ")", "-"
    next
}

/^End of the error trace/ {
    flush()
    exit
}

in_rule && /^[a-z_]+[][a-z_0-9.]*:/ {
    key = $0
    sub(/:.*/, "", key)
    value = $0
    sub(/^[^:]*:/, "", value)
    v[key] = value
}
