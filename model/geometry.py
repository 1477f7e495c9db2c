"""Geometries of the specification's table."""

import dataclasses


@dataclasses.dataclass(frozen=True)
class Geometry:
    name: str
    det_rows: int
    views: int
    C: int
    P: int
    S: int
    N: int
    image: int
    block: int

    def __post_init__(self):
        log2 = self.N.bit_length() - 1
        if self.N != 1 << log2 or log2 % 2:
            raise ValueError(f"{self.name}: N = {self.N} is not a power of 4")
        if self.S != self.C + 2 * self.P:
            raise ValueError(f"{self.name}: S must be C + 2P")
        if self.S > self.N or self.C > self.N:
            raise ValueError(f"{self.name}: S and C must not exceed N")
        if self.views % 16:
            raise ValueError(f"{self.name}: views must be a multiple of 16")
        if self.image % self.block or self.block % 2:
            raise ValueError(f"{self.name}: image must be a multiple of an even block")

    @property
    def L(self):
        return self.N // 2

    @property
    def fft_log2(self):
        return self.N.bit_length() - 1

    @property
    def D(self):
        return 2 * self.L + self.P

    @property
    def Q(self):
        return self.block // 2

    @property
    def t_centre(self):
        return self.P + (self.C - 1) / 2

    def reduced(self, **changes):
        return dataclasses.replace(self, **changes)


FULL = Geometry("full", det_rows=16, views=720, C=768, P=16, S=800, N=1024, image=512, block=128)
ROW768 = Geometry("row768", det_rows=1, views=16, C=768, P=16, S=800, N=1024, image=32, block=32)
MID = Geometry("mid", det_rows=2, views=32, C=96, P=16, S=128, N=256, image=64, block=32)
SMALL = Geometry("small", det_rows=1, views=16, C=48, P=8, S=64, N=64, image=16, block=16)

GEOMETRIES = {g.name: g for g in (FULL, ROW768, MID, SMALL)}


def by_name(name):
    try:
        return GEOMETRIES[name]
    except KeyError:
        raise ValueError(f"unknown geometry '{name}'") from None
