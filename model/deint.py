from dataclasses import dataclass

import format as fmt


@dataclass
class Block:
    ordinal: int
    index: int
    dropped: bool
    pairs: list


def write_address(chan, pair_count):
    # received pair j belongs to step bitrev7(j), so the decoder reads steps in address order
    return (chan << 7) | fmt.bitrev7(pair_count)


def blocks_of(received, chan, dropped=()):
    # received holds (pair, first) of one channel in arrival order, and dropped the
    # (chan, ordinal) of blocks that found their partition busy, which only the timing decides
    blocks = []
    partition = [None] * fmt.BLOCK_STEPS
    count = 0
    index = 0
    ordinal = 0
    for pair, first in received:
        if first:
            count = 0
            index = 0
        partition[write_address(chan, count) & 127] = pair
        count += 1
        if count == fmt.BLOCK_STEPS:
            blocks.append(Block(ordinal, index, (chan, ordinal) in dropped, list(partition)))
            ordinal += 1
            index = (index + 1) % fmt.BLOCKS
            count = 0
    return blocks
