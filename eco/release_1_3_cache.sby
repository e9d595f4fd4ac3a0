[tasks]
--pycode-begin--
for bit in range(32):
    output(f"bit_{bit}")
--pycode-end--

[options]
mode prove
timeout 900

[engines]
abc pdr

[script]
read_verilog -sv -formal -D SYNTHESIS release_1_3_cache_gate.sv release_1_3_cache_memory.sv
read_verilog -sv -formal -D SYNTHESIS cal_table_1_1.sv
rename cal_table cal_table_1_1
read_verilog -sv -formal -D SYNTHESIS cal_table_1_3.sv
rename cal_table cal_table_1_3
read_verilog -sv -formal release_1_3_cache_miter.sv
--pycode-begin--
if task:
    output(f"chparam -set DATA_BIT {task.split('_')[1]} release_1_3_cache_miter")
--pycode-end--
prep -top release_1_3_cache_miter
flatten
# both stand-in SRAMs track the miter's word
connect -set u_release_1_1.u_memory.tracked_address tracked_address
connect -set u_release_1_3.u_memory.tracked_address tracked_address
connect -set u_release_1_1.u_memory.start_word start_word
connect -set u_release_1_3.u_memory.start_word start_word
# the gates of each unit sit below its unit gate, two levels in all
opt
formalff -declockgate
opt
formalff -declockgate
opt_clean

[files]
eco/release_1_3_cache_gate.sv
eco/release_1_3_cache_memory.sv
eco/release_1_3_cache_miter.sv
cal_table_1_1.sv build/eco/src/rtl/cal_table.sv
cal_table_1_3.sv build/release_1_3/src/rtl/cal_table.sv
