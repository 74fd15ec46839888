yosys -import

set top    $::env(TOP)
set output $::env(OUTPUT)

read_slang -D SYNTHESIS -v $::env(ECP5_CELLS) {*}$::env(RTL_FILES) --top $top {*}$::env(SLANG_OPTIONS)
hierarchy -top $top

synth_ecp5 -top $top -nowidelut -json $output/$top.json
tee -q -o $output/stat.txt stat -top $top
