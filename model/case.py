import dataclasses


@dataclasses.dataclass
class Case:
    name: str
    setup: list
    inputs: list
    expect: list
    readback: list = dataclasses.field(default_factory=list)
    multiplies_per_word: int = 0
    samples_per_word: int = 2
    skip_words: int = 0
    frame_words: int = 1
    spare_coef: int = 0x1FF
    spare_shm: int = 0x7FF
    ideal: dict = dataclasses.field(default_factory=dict)
