"""Block interleaver of G.9701 and the in-place deinterleave addressing of one line's RAM."""

import argparse
from dataclasses import dataclass

import numpy as np

RAM_WORDS = 1024
MAX_BLOCK_BYTES = 4080


def legal(d, n):
    return 1 <= d <= 16 and 32 <= n <= 255 and d * n <= MAX_BLOCK_BYTES


@dataclass(frozen=True)
class Geometry:
    d: int
    n: int

    @property
    def ring(self):
        return self.d == 1

    @property
    def rows(self):
        return (self.d + 1) // 2

    @property
    def columns(self):
        return (self.n + 1) // 2

    @property
    def units(self):
        if self.ring:
            return (self.n + 3) // 4
        return self.rows * self.columns

    @property
    def modulus(self):
        return self.units - 1

    @property
    def words_per_codeword(self):
        return (self.n + 3) // 4


def interleave(codewords):
    """Stream order of one block: byte j of codeword i goes out at position j*D + i."""
    return np.asarray(codewords).T.reshape(-1)


def deinterleave(stream, d):
    """Codewords of one block from its stream, D x N."""
    return np.asarray(stream).reshape(-1, d).T


def stride(geometry, block):
    """Write stride s_b of block b, counted from the last restart of the chain."""
    if geometry.ring:
        return 1
    return pow(geometry.rows, block, geometry.modulus)


def addresses(geometry, step):
    """Address of the m-th unit for a stride: m*step mod (W-1), with unit W-1 fixed."""
    count = geometry.units
    if geometry.ring:
        return np.arange(count)
    result = (np.arange(count, dtype=np.int64) * step) % geometry.modulus
    result[count - 1] = count - 1
    return result


def write_addresses(geometry, block):
    return addresses(geometry, stride(geometry, block))


def read_addresses(geometry, block):
    """Read index k of block b sits at k * s_(b+1), the next block's write stride."""
    return addresses(geometry, stride(geometry, block + 1))


def byte_grid(stream, geometry):
    """Padded rows x columns array of the block, -1 where a row (odd D) or column (odd N) is missing."""
    d, n = geometry.d, geometry.n
    grid = np.full((2 * geometry.rows, 2 * geometry.columns), -1, dtype=np.int64)
    grid[:d, :n] = np.asarray(stream, dtype=np.int64).reshape(n, d).T
    return grid


def units_in_arrival_order(stream, geometry):
    """Unit contents as [byte0, byte1, byte2, byte3] rows, byte0 in bits 7:0 of the RAM word.

    For D >= 2 the bytes are (2I,2J), (2I+1,2J), (2I,2J+1), (2I+1,2J+1) and unit m = J*Dh + I.
    For D = 1 a unit is four consecutive bytes. Missing bytes are -1 here and zero in the RAM.
    """
    if geometry.ring:
        padded = np.full(4 * geometry.units, -1, dtype=np.int64)
        padded[: geometry.n] = stream
        return padded.reshape(geometry.units, 4)
    grid = byte_grid(stream, geometry)
    m = np.arange(geometry.units)
    row = 2 * (m % geometry.rows)
    column = 2 * (m // geometry.rows)
    return np.stack(
        [grid[row, column], grid[row + 1, column], grid[row, column + 1], grid[row + 1, column + 1]], axis=1
    )


def unit_last_position(geometry):
    """Stream position of the last real byte of each unit, in arrival order; the unit is written then."""
    d, n = geometry.d, geometry.n
    m = np.arange(geometry.units)
    if geometry.ring:
        return np.minimum(4 * m + 3, n - 1)
    last_row = np.minimum(2 * (m % geometry.rows) + 1, d - 1)
    last_column = np.minimum(2 * (m // geometry.rows) + 1, n - 1)
    return last_column * d + last_row


@dataclass(frozen=True)
class Step:
    indices: tuple
    words: tuple


def read_steps(geometry):
    """Read-out steps in order: the read indices of each step and the words it sends.

    A word is (codeword, word index, byte count). For D >= 2 a step reads units k and k+1 of
    one row pair and sends one word for each of its two codewords. For D = 1 a step reads one unit.
    """
    steps = []
    n = geometry.n
    if geometry.ring:
        for k in range(geometry.units):
            steps.append(Step((k,), ((0, k, min(4, n - 4 * k)),)))
        return steps
    for row in range(geometry.rows):
        for column in range(0, geometry.columns, 2):
            first = row * geometry.columns + column
            indices = (first, first + 1) if column + 1 < geometry.columns else (first,)
            count = min(4, n - 2 * column)
            words = [(2 * row, column // 2, count)]
            if 2 * row + 1 < geometry.d:
                words.append((2 * row + 1, column // 2, count))
            steps.append(Step(indices, tuple(words)))
    return steps


def words_from_units(read_units, geometry):
    """Codewords rebuilt from units in read order by the read-out's packing, as a D x N array.

    The word for codeword 2I is {u1[23:16], u1[7:0], u0[23:16], u0[7:0]} and the one for 2I+1
    is {u1[31:24], u1[15:8], u0[31:24], u0[15:8]}, u0 and u1 being the two units of the step.
    """
    d, n = geometry.d, geometry.n
    read_units = np.asarray(read_units)
    if geometry.ring:
        return read_units.reshape(-1)[:n].reshape(1, n)
    columns = geometry.columns
    if columns % 2:
        padding = np.full((geometry.rows, 1, 4), -1, dtype=read_units.dtype)
        grid = np.concatenate([read_units.reshape(geometry.rows, columns, 4), padding], axis=1)
    else:
        grid = read_units.reshape(geometry.rows, columns, 4)
    first = grid[:, 0::2, :]
    second = grid[:, 1::2, :]
    even = np.stack([first[:, :, 0], first[:, :, 2], second[:, :, 0], second[:, :, 2]], axis=2)
    odd = np.stack([first[:, :, 1], first[:, :, 3], second[:, :, 1], second[:, :, 3]], axis=2)
    words = np.empty((2 * geometry.rows, even.shape[1] * 4), dtype=read_units.dtype)
    words[0::2] = even.reshape(geometry.rows, -1)
    words[1::2] = odd.reshape(geometry.rows, -1)
    return words[:d, :n]


def pack_word(unit):
    """32-bit RAM word of a unit, missing bytes as zero."""
    value = 0
    for lane, byte in enumerate(unit):
        value |= (int(byte) & 0xFF if byte >= 0 else 0) << (8 * lane)
    return value


def check_geometry(d, n, blocks=4):
    """Write and read several consecutive blocks in place with each read one unit ahead of its write.

    Returns the number of blocks checked. Raises AssertionError on a wrong codeword or on a unit
    overwritten before it was read.
    """
    geometry = Geometry(d, n)
    count = geometry.units
    assert count <= RAM_WORDS
    ram = np.full((RAM_WORDS, 4), -2, dtype=np.int64)
    identity = np.arange(d)[:, None] * 256 + np.arange(n)[None, :]
    codewords = [block * 65536 + identity for block in range(blocks + 1)]

    first = write_addresses(geometry, 0)
    assert sorted(first.tolist()) == list(range(count))
    ram[first] = units_in_arrival_order(interleave(codewords[0]), geometry)

    for block in range(blocks):
        reads = read_addresses(geometry, block)
        writes = write_addresses(geometry, block + 1)
        assert sorted(writes.tolist()) == list(range(count))

        # The write of unit m lands after the read of index m, so the read of index k sees
        # block b only if no write with m < k went to its address.
        order = np.empty(count, dtype=np.int64)
        order[writes] = np.arange(count)
        overwritten = order[reads] < np.arange(count)
        assert not overwritten.any(), f"D={d} N={n} block {block}: unit overwritten before read"

        rebuilt = words_from_units(ram[reads], geometry)
        assert np.array_equal(rebuilt, codewords[block]), f"D={d} N={n} block {block}: codeword order wrong"

        ram[writes] = units_in_arrival_order(interleave(codewords[block + 1]), geometry)
    return blocks


def check_all(blocks=4):
    checked = 0
    for d in range(1, 17):
        for n in range(32, 256):
            if legal(d, n):
                check_geometry(d, n, blocks)
                checked += 1
    return checked


def main():
    parser = argparse.ArgumentParser(description="in-place deinterleave check")
    parser.add_argument("--check", action="store_true", help="every legal D and N, several blocks each")
    parser.add_argument("--blocks", type=int, default=4)
    arguments = parser.parse_args()
    if arguments.check:
        checked = check_all(arguments.blocks)
        print(f"{checked} (D, N) pairs, {arguments.blocks} consecutive blocks each: codeword order and read-before-write hold")


if __name__ == "__main__":
    main()
