#!/bin/bash
# Database comparison
#
# Usage: db_compare.sh A.odb B.odb [work folder]
# Exits 0 when the two databases write the same DEF and the same route
# guides, 1 when they differ, 2 when a database can't be read or written.
set -uo pipefail

first=${1:?first database}
second=${2:?second database}
work=${3:-$(mktemp -d)}
mkdir -p "$work"

for db in "$first" "$second"; do
    [ -f "$db" ] || { echo "db_compare: $db not found"; exit 2; }
done

# compare the files byte for byte first
if cmp -s "$first" "$second"; then
    echo "db_compare: $first and $second are identical files"
    exit 0
fi

# write each database as DEF in a session of its own
index=0
for db in "$first" "$second"; do
    index=$((index + 1))
    echo "db_compare: writing $db as DEF"
    cat > "$work/write_$index.tcl" <<EOF
read_db $db
write_def $work/db_$index.def
set guides [open $work/db_$index.guides w]
foreach net [[ord::get_db_block] getNets] {
    foreach guide [\$net getGuides] {
        set box [\$guide getBox]
        puts \$guides "[\$net getName] [[\$guide getLayer] getName] [\$box xMin] [\$box yMin] [\$box xMax] [\$box yMax]"
    }
}
close \$guides
EOF
    if ! openroad -no_init -threads 1 -exit "$work/write_$index.tcl" > "$work/write_$index.log" 2>&1; then
        echo "db_compare: writing $db failed, see $work/write_$index.log"
        exit 2
    fi
    [ -s "$work/db_$index.def" ] || { echo "db_compare: no DEF from $db"; exit 2; }
done

same_guides=1
if ! cmp -s "$work/db_1.guides" "$work/db_2.guides"; then
    same_guides=0
    echo "db_compare: route guides differ in $(diff "$work/db_1.guides" "$work/db_2.guides" | grep -c '^[<>]') lines"
fi
if cmp -s "$work/db_1.def" "$work/db_2.def" && [ $same_guides -eq 1 ]; then
    echo "db_compare: same DEF and route guides (the files differ only in their encoding)"
    exit 0
fi

# split each DEF into its sections and count the lines that differ
python3 - "$work/db_1.def" "$work/db_2.def" <<'EOF'
import sys

def sections(path):
    found = {}
    name = "HEADER"
    for line in open(path):
        word = line.split()[0] if line.strip() else ""
        if word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "ROWS", "TRACKS", "VIAS",
                    "BLOCKAGES", "GCELLGRID", "NONDEFAULTRULES", "REGIONS", "GROUPS"):
            name = word
        elif word == "ROW":
            name = "ROWS"
        elif word == "TRACKS":
            name = "TRACKS"
        found.setdefault(name, []).append(line.rstrip("\n"))
        if word == "END" and len(line.split()) > 1 and line.split()[1] == name:
            name = "OTHER"
    return found

first, second = sections(sys.argv[1]), sections(sys.argv[2])
for name in sorted(set(first) | set(second)):
    a, b = first.get(name, []), second.get(name, [])
    if a == b:
        continue
    only_a = sorted(set(a) - set(b))
    only_b = sorted(set(b) - set(a))
    order = " (same lines, other order)" if not only_a and not only_b else ""
    print(f"db_compare: {name}: {len(a)} and {len(b)} lines, {len(only_a)} only in the first, {len(only_b)} only in the second{order}")
    for line in only_a[:5]:
        print(f"  < {line.strip()[:160]}")
    for line in only_b[:5]:
        print(f"  > {line.strip()[:160]}")
EOF
echo "db_compare: $first and $second differ"
exit 1
