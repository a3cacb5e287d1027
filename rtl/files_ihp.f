# IHP SG13G2 memory and clock-gate wrappers
rtl/ihp/clock_gate.sv
rtl/ihp/delay_ram.sv
rtl/ihp/acc_ram.sv
