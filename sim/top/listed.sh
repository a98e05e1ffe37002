# Listed misses of the top-level testbenches

# Collect the names of the "missed:" lines of a log into missed_names
collect_missed() {
    local name
    while read -r name; do
        missed_names+=("$name")
    done < <(grep -E '^missed: ' "$1" | sed 's/^missed: //')
}

# Print the name and reason, tab-separated, of every entry of a list of
# scope | check name | reason lines that holds in a mode. A scope of
# MODE:GROUP holds only when LISTED_GROUPS names that group.
listed_entries() {
    awk -F'|' -v mode="$2" -v groups=" ${LISTED_GROUPS:-} " '
        function trim(text) { gsub(/^[ \t]+|[ \t]+$/, "", text); return text }
        function applies(scope) {
            if (scope == "both" || scope == mode) return 1
            return index(scope, mode ":") == 1 && index(groups, " " substr(scope, length(mode) + 2) " ") > 0
        }
        /^#/ || NF < 3 { next }
        applies(trim($1)) { print trim($2) "\t" trim($3) }' "$1" 2>/dev/null
}

# Print the reason of one listed check, nothing if it is not listed
listed_reason() {
    listed_entries "$1" "$2" | awk -F'\t' -v name="$3" '$1 == name { print $2; exit }'
}

# Judge missed names against a list of scope | check name | reason lines.
# A listed miss adds to known and a new one to failed. A listed check that
# is not missed also adds to failed, so the list cannot hide a change.
judge_listed() {
    local listed=$1 mode=$2 name reason
    shift 2

    # Split the misses into listed and new ones
    for name in "$@"; do
        reason=$(listed_reason "$listed" "$mode" "$name")
        if [ -n "$reason" ]; then
            known=$((known + 1))
            echo "LISTED MISS $name: $reason"
        else
            failed=$((failed + 1))
            echo "NEW MISS $name"
        fi
    done

    # Fail every listed check of this mode that passed
    while IFS=$'\t' read -r name reason; do
        if ! printf '%s\n' "$@" | grep -qxF "$name"; then
            failed=$((failed + 1))
            echo "LISTED MISS NOW PASSES $name, take it off $listed"
        fi
    done < <(listed_entries "$listed" "$mode")
}

# Judge the "repeat missed:" lines of one run of several. A repeated check
# is counted in another run, so a listed one adds nothing and a new one
# adds to failed.
judge_repeated() {
    local listed=$1 mode=$2 run=$3 file=$4 name reason
    while read -r name; do
        reason=$(listed_reason "$listed" "$mode" "$name")
        if [ -n "$reason" ]; then
            echo "LISTED MISS $name, repeated in $run: $reason"
        else
            failed=$((failed + 1))
            echo "NEW MISS $name, repeated in $run"
        fi
    done < <(grep -E '^repeat missed: ' "$file" | sed 's/^repeat missed: //')
}
