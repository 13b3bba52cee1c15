"""Word layouts of the links, the stores and the gradient stream."""

LINK_WORDS = 256
GRADIENT_WORDS = 2048
WEIGHT_WORDS = 256


def pack(elements, width):
    """Element j goes to bits width*j + width-1 : width*j."""
    word = 0
    for j, element in enumerate(elements):
        word |= element << (width * j)
    return word


def unpack(word, count, width):
    mask = (1 << width) - 1
    return [word >> (width * j) & mask for j in range(count)]


# Encoder and loss links

def link_position(n):
    """Sample and feature block of link word n."""
    block_row = n // 64
    feature_block = n // 8 % 8
    sample = 8 * block_row + n % 8
    return sample, feature_block


def link_words(tensor):
    """256 words of a 64 x 32 tensor (tensor[feature][sample]) in link order."""
    words = []
    for n in range(LINK_WORDS):
        sample, block = link_position(n)
        words.append(pack([tensor[8 * block + j][sample] for j in range(8)], 16))
    return words


def tensor_from_link_words(words):
    tensor = [[0] * 32 for _ in range(64)]
    for n, word in enumerate(words):
        sample, block = link_position(n)
        for j, element in enumerate(unpack(word, 8, 16)):
            tensor[8 * block + j][sample] = element
    return tensor


# Activation store

def sample_major_words(tensor):
    """Address 8s + b holds features 8b to 8b+7 of sample s."""
    return [pack([tensor[8 * b + j][s] for j in range(8)], 16) for s in range(32) for b in range(8)]


def feature_major_words(tensor):
    """Address 4f + p holds samples 8p to 8p+7 of feature f."""
    return [pack([tensor[f][8 * p + j] for j in range(8)], 16) for f in range(64) for p in range(4)]


# Weight store

def weight_row_words(weights):
    """Row order: address 4r + q holds row r, columns 16q to 16q+15."""
    return [pack([weights[r][16 * q + j] for j in range(16)], 16) for r in range(64) for q in range(4)]


def weight_column_words(weights):
    """Column order: address 4c + q holds column c, rows 16q to 16q+15."""
    return [pack([weights[16 * q + j][c] for j in range(16)], 16) for c in range(64) for q in range(4)]


def weights_from_row_words(words):
    weights = [[0] * 64 for _ in range(64)]
    for address, word in enumerate(words):
        r, q = divmod(address, 4)
        for j, element in enumerate(unpack(word, 16, 16)):
            weights[r][16 * q + j] = element
    return weights


def weight_beats(store, words):
    """Load beats of one store: (opt_w_addr, 128-bit data), half 0 before half 1 of each word."""
    beats = []
    for address, word in enumerate(words):
        for half in range(2):
            beats.append((store << 9 | address << 1 | half, word >> (128 * half) & ((1 << 128) - 1)))
    return beats


STORE_W1_ROW = 0
STORE_W1_COLUMN = 1
STORE_W2_ROW = 2
STORE_W2_COLUMN = 3


# Gradient stream

def gradient_position(n, dot_units):
    """Row and first column of gradient word n."""
    tile = n // (2 * dot_units)
    if dot_units == 4:
        return 4 * (tile // 16) + n % 8 // 2, 4 * (tile % 16) + 2 * (n % 2)
    if dot_units == 2:
        return 4 * (tile // 32) + n % 4, 2 * (tile % 32)
    raise ValueError("DOT_UNITS must be 2 or 4")


def gradient_words(gradient, dot_units):
    """2048 words of a 64 x 64 FP32 gradient, column c in bits 31:0 and c+1 in 63:32."""
    words = []
    for n in range(GRADIENT_WORDS):
        row, column = gradient_position(n, dot_units)
        words.append(gradient[row][column + 1] << 32 | gradient[row][column])
    return words
