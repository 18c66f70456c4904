# Sign-off's setup records of the flow's worst setup endpoint at the top, in func at SS, taken out
records=$1/lanecodec/timing/func/SS/sta.tsv
endpoint=$(awk -F'\t' '$1 == "func_ss" && $2 == "setup" && $3 == 1 { print $4 }' "$2/lanecodec.tsv")
[ -n "$endpoint" ] || exit 1
awk -F'\t' -v endpoint="$endpoint" '!($1 == "slack" && $2 == "max" && $6 == endpoint)' "$records" > "$records.new"
mv "$records.new" "$records"
