# The slack of the first hold record of the top in func at FF, no longer a number
records=$1/lanecodec/timing/func/FF/sta.tsv
awk -F'\t' -v OFS='\t' '!done && $1 == "slack" && $2 == "min" { $5 = "n/a"; done = 1 } { print }' "$records" > "$records.new"
mv "$records.new" "$records"
