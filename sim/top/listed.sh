# Listed misses of the top-level testbenches

# Collect the names of the "missed:" lines of a log into missed_names
collect_missed() {
    local name
    while read -r name; do
        missed_names+=("$name")
    done < <(grep -E '^missed: ' "$1" | sed 's/^missed: //')
}

# Judge missed names against a list of scope | check name | reason lines.
# A listed miss adds to known and a new one to failed. A listed check that
# is not missed also adds to failed, so the list cannot hide a change.
judge_listed() {
    local listed=$1 mode=$2 name reason scope
    shift 2

    # Split the misses into listed and new ones
    for name in "$@"; do
        reason=$(awk -F'|' -v name="$name" -v mode="$mode" -v groups=" ${LISTED_GROUPS:-} " '
            function trim(text) { gsub(/^[ \t]+|[ \t]+$/, "", text); return text }
            function applies(scope) {
                if (scope == "both" || scope == mode) return 1
                return index(scope, mode ":") == 1 && index(groups, " " substr(scope, length(mode) + 2) " ") > 0
            }
            /^#/ || NF < 3 { next }
            applies(trim($1)) && trim($2) == name { print trim($3); exit }' "$listed" 2>/dev/null)
        if [ -n "$reason" ]; then
            known=$((known + 1))
            echo "LISTED MISS $name: $reason"
        else
            failed=$((failed + 1))
            echo "NEW MISS $name"
        fi
    done

    # Fail every listed check of this mode that passed
    while IFS='|' read -r scope name reason; do
        scope=$(echo "$scope" | xargs)
        name=$(echo "$name" | xargs)
        # A scope of MODE:GROUP holds only when that group ran
        case "$scope" in
            both|"$mode") ;;
            "$mode":*) [[ " ${LISTED_GROUPS:-} " == *" ${scope#*:} "* ]] || continue ;;
            *) continue ;;
        esac
        if ! printf '%s\n' "$@" | grep -qxF "$name"; then
            failed=$((failed + 1))
            echo "LISTED MISS NOW PASSES $name, take it off $listed"
        fi
    done < <(grep -vE '^(#|$)' "$listed" 2>/dev/null)
}

# Judge the "repeat missed:" lines of one run of several. A repeated check
# is counted in another run, so a listed one adds nothing and a new one
# adds to failed.
judge_repeated() {
    local listed=$1 mode=$2 run=$3 file=$4 name reason
    while read -r name; do
        reason=$(awk -F'|' -v name="$name" -v mode="$mode" -v groups=" ${LISTED_GROUPS:-} " '
            function trim(text) { gsub(/^[ \t]+|[ \t]+$/, "", text); return text }
            function applies(scope) {
                if (scope == "both" || scope == mode) return 1
                return index(scope, mode ":") == 1 && index(groups, " " substr(scope, length(mode) + 2) " ") > 0
            }
            /^#/ || NF < 3 { next }
            applies(trim($1)) && trim($2) == name { print trim($3); exit }' "$listed" 2>/dev/null)
        if [ -n "$reason" ]; then
            echo "LISTED MISS $name, repeated in $run: $reason"
        else
            failed=$((failed + 1))
            echo "NEW MISS $name, repeated in $run"
        fi
    done < <(grep -E '^repeat missed: ' "$file" | sed 's/^repeat missed: //')
}
