#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_exp2_table.py  Prints the exp2 table case items
# ----------------------------------------------------------------------
"""Case items of the exp2 table in quagga_exp2.sv.

T[i] = floor(2^(i/64) 2^16 + 0.5) follows the Quagga-ABW Block
Specification, section 2.5. The slope T[i] x 45426 is the factor that the
first-order step multiplies by r.
"""

from decimal import Decimal, ROUND_FLOOR, getcontext

ENTRIES = 64
LN2_SCALED = 45426
INDENT = " " * 12


def table_entry(index):
    getcontext().prec = 60
    scaled = (Decimal(2) ** (Decimal(index) / Decimal(ENTRIES))) * Decimal(65536)
    return int((scaled + Decimal("0.5")).to_integral_value(rounding=ROUND_FLOOR))


def main():
    entries = [table_entry(index) for index in range(ENTRIES)]

    # Values stated by the specification
    assert entries[0] == 65536
    assert entries[32] == 92682
    assert entries[63] == 129660

    for index, base in enumerate(entries):
        label = f"6'd{index}:"
        base_text = f"17'd{base};"
        slope_text = f"33'd{base * LN2_SCALED};"
        print(f"{INDENT}{label:<7} begin table_base = {base_text:<11} "
              f"table_slope = {slope_text:<15} end")


if __name__ == "__main__":
    main()
