# Revision B of the partition

# Exponent floor
# A block leaves with need 0 when its exponent is below 128, so the zero flag that the last column takes is
# replaced by bit 7 of the exponent register. The loads read the flag inverted, from its QN, so they now read
# exponent[7] itself, which an inverter makes from that register's QN. The zero register is left with its
# scan input alone.
eco_change exponent_floor
eco_gate invx2 floor_flag [list A reg:u_encode.u_exp.exponent\[7\]/QN Y new:over_floor]
eco_move_loads reg:u_encode.u_exp.zero/QN new:over_floor
