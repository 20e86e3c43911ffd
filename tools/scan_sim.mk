# simulator command for the scan shift run on the routed netlist
# The kit's cell models run in four states, so a chain that is cut or left open shows X or a
# wrong bit at its scan output.
SCAN_SIM = $(POPPY) sim --top scan_shift_tb --seed 1 --threads 2 --build-threads 2 -nospecify +define+FUNCTIONAL $(POPPY_CELLS)
