# The partition's record in shift at FF, cut before its closing line
records=$1/lanecodec_chan/timing/shift/FF/sta.tsv
head -n -1 "$records" > "$records.new"
mv "$records.new" "$records"
