# Frame, slot and window numbering

FRAME_CHIPS = 38400
FRAME_BLOCKS = 200
BLOCK_CHIPS = 192
SLOT_CHIPS = 2560
TTI_BLOCKS = 40
GUARD_POINTS = 32


def slot_of_block(block):
    return (3 * (block % FRAME_BLOCKS)) // 40


def starts_slot(block):
    block %= FRAME_BLOCKS
    return block == 0 or slot_of_block(block) != slot_of_block(block - 1)


def slot_start_blocks():
    return [block for block in range(FRAME_BLOCKS) if starts_slot(block)]


def window_first_chip(block):
    """Frame chip of window point 0, for a block index in the frame."""
    return (BLOCK_CHIPS * block - GUARD_POINTS) % FRAME_CHIPS


def block_distance(newer, older):
    """How many blocks older lies behind newer, modulo the frame."""
    return (newer - older) % FRAME_BLOCKS
