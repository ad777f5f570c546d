#!/usr/bin/env python3
# usage: use_spares.py PLACED_DEF OUT
import sys

# Each spare pin leaves its tie net for another net, as an ECO would join it.
MOVES = [
    ("spare_05_nand2_1", "A", "spare_05_tie_low", "stall"),
    ("spare_05_dffasrhqn_1", "D", "spare_05_tie_low", "stall"),
    ("spare_05_dffasrhqn_2", "RESETN", "spare_05_tie_low", "spare_05_tie_high"),
    ("spare_06_xor2_1", "B", "spare_06_tie_low", "stall"),
]


def statements(lines):
    statement = []
    for line in lines:
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield statement
            statement = []


def main():
    source, output = sys.argv[1:]
    lines = open(source).read().splitlines(keepends=True)
    nets = lines.index(next(line for line in lines if line.startswith("NETS ")))
    nets_end = lines.index("END NETS\n")

    # NETS
    net_lines = []
    for statement in statements(lines[nets + 1:nets_end]):
        name = statement[0].split()[1]
        text = "".join(statement)
        for instance, pin, old_net, new_net in MOVES:
            connection = f" ( {instance} {pin} )"
            if name == old_net:
                if text.count(connection) != 1:
                    sys.exit(f"{instance} {pin} is not on {old_net} once")
                text = text.replace(connection, "")
            if name == new_net:
                text = text.replace(f"- {name} ", f"- {name}{connection} ", 1)
        net_lines.append(text)

    with open(output, "w") as out:
        out.writelines(lines[:nets + 1])
        out.writelines(net_lines)
        out.writelines(lines[nets_end:])


if __name__ == "__main__":
    main()
