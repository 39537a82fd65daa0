# Register and probe records
from typing import NamedTuple


class Field(NamedTuple):
    msb: int
    lsb: int
    text: str

    def extract(self, value: int) -> int:
        return (value >> self.lsb) & ((1 << (self.msb - self.lsb + 1)) - 1)


class Register(NamedTuple):
    name: str
    address: int
    access: str
    reset: int | None
    fields: tuple[Field, ...]


class Probe(NamedTuple):
    name: str
    msb: int
    lsb: int
    text: str = ""

    @property
    def width(self) -> int:
        return self.msb - self.lsb + 1

    def extract(self, sample: int) -> int:
        return (sample >> self.lsb) & ((1 << self.width) - 1)
