from assembler import Op, Setup, instruction
from tile import Tile


def run(ops, configure=None, inputs=(), variants=None):
    """Run a straight-line list of operations (Op or full instruction words) and return the tile."""
    words = []
    for op in ops:
        words.append(op if isinstance(op, int) else instruction(op))
    words.append(instruction(halt=1))
    setup = Setup()
    setup.program(words)
    if configure:
        configure(setup)
    tile = Tile()
    tile.apply(setup.writes)
    tile.run(list(inputs))
    return tile


def nop():
    return Op()


def rf(tile, cluster, file, entry):
    return tile.clusters[cluster].rf[file][entry]
