# sky130 memory and clock-gate wrappers
rtl/sky130/clock_gate.sv
rtl/sky130/delay_ram.sv
rtl/sky130/acc_ram.sv
