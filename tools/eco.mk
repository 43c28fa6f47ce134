# Tool behind the ECO's register list

# Registers whose next state an ECO changes: eqcheck pairs the released and
# the patched netlist register by register
ECO_REGISTERS = python3 tools/eco_registers.py
