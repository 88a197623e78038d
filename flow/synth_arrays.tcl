# ARRAYS
# Arrays are mapped here, one register per element. Later in synthesis Yosys would join the
# parallel writes of an array into wide words and name the registers by word (shift_base8[1][0]
# held element 8), which sign-off's rtl check then paired with the wrong RTL registers.
memory_collect
memory_map
