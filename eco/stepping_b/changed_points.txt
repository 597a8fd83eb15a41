# Compare points that stepping B changes against the released 1.2 GHz netlist

# A NOP waits for the results, so the queue moves at other edges
cmd\.entries\[[0-3]\]\[[0-9]+\]
cmd\.read_pointer\[[01]\]
cmd\.write_pointer\[[01]\]
cmd\.waiting\[[0-2]\]
cmd\.running_last

# A NOP completes like an unknown command, and only opcode 11 sets bad_command
cmd\.unknown_done
regs\.flags\[2\]

# A command that arrives while a NOP waits in a full queue is dropped
regs\.flags\[3\]

# An unmapped access is refused and not passed to the core
apb\.busy
apb\.ready
apb\.error
apb\.request_toggle
apb\.request_gate\.gate

# CONFIG gives the stepping
apb_prdata\[24\]
