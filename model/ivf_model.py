"""Reference model of the IVF slice."""

DIMENSIONS = 96
CLUSTERS = 256
TOP_K = 16
MAX_PROBES = 16
MASK24 = (1 << 24) - 1
NO_VECTOR = MASK24


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def list_byte(address):
    """Byte of list data at a byte address, as the fabric model of the testbench returns it.

    Bit 29 of the address makes the data repeat every 96 bytes, so that every vector of a list whose base is a
    multiple of three beats holds the same codes. Bit 28 limits the codes to -1, 0 and 1, which gives many equal
    distances between different vectors.
    """
    address &= 0xFFFFFFFF
    key = address
    if address & (1 << 29):
        key = (address & 0xFF000000) | (address % 96)
    key = (key * 0x9E3779B1) & 0xFFFFFFFF
    key ^= key >> 15
    key = (key * 0x85EBCA6B) & 0xFFFFFFFF
    key ^= key >> 13
    if address & (1 << 28):
        return key % 3 - 1
    return signed8(key)


def list_beats(length):
    """Beats of a list of length vectors, an odd length padded to a whole beat."""
    return (96 * length + 63) // 64


def vector_codes(base, index):
    start = base * 64 + 96 * index
    return [list_byte(start + d) for d in range(DIMENSIONS)]


def squared_distance(a, b):
    return sum((x - y) * (x - y) for x, y in zip(a, b))


def clamp_nprobe(value):
    return min(max(value, 1), MAX_PROBES)


def rank_clusters(query, centroids):
    """Cluster numbers nearest first, equal distances to the lower cluster."""
    distances = [squared_distance(query, centroid) for centroid in centroids]
    return sorted(range(len(centroids)), key=lambda k: (distances[k], k))


def directory_entry(base, length, first_id):
    return (base & MASK24) | ((length & 0xFFFF) << 24) | ((first_id & MASK24) << 40)


def split_entry(entry):
    return entry & MASK24, (entry >> 24) & 0xFFFF, (entry >> 40) & MASK24


def result_word(distance, vector_id, tag):
    return (distance & MASK24) | ((vector_id & MASK24) << 24) | ((tag & 0xFFFF) << 48)


class QueryResult:
    def __init__(self, probed, vectors, beats, results):
        self.probed = probed
        self.vectors = vectors
        self.beats = beats
        self.results = results


def search(query, tag, nprobe, centroids, directory):
    """Result beats (word, last) of one query with the NPROBE register value nprobe."""
    probed = rank_clusters(query, centroids)[:clamp_nprobe(nprobe)]
    candidates = []
    beats = 0
    for cluster in probed:
        base, length, first_id = split_entry(directory[cluster])
        if length == 0:
            continue
        beats += list_beats(length)
        residual = [q - c for q, c in zip(query, centroids[cluster])]
        for index in range(length):
            distance = squared_distance(residual, vector_codes(base, index))
            assert distance < NO_VECTOR
            candidates.append((distance, (first_id + index) & MASK24))
    candidates.sort()
    kept = candidates[:TOP_K] or [(NO_VECTOR, NO_VECTOR)]
    results = [(result_word(distance, vector_id, tag), number == len(kept) - 1)
               for number, (distance, vector_id) in enumerate(kept)]
    return QueryResult(probed, len(candidates), beats, results)


def vector_count(outcomes):
    """VECTORS after the queries of outcomes are searched from a core reset: every vector of every probed list,
    modulo 2^32."""
    return sum(outcome.vectors for outcome in outcomes) % (1 << 32)
