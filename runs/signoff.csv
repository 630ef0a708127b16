name,figure,value
mctf,bench_cycles,26202
mctf,bench_cycles_per_block,58.8
mctf,bench_output_end_ns,23947
mctf,bench_output_msps,3073.3
mctf,bench_output_start_ns,7954.7
mctf,synth_cells,132025
