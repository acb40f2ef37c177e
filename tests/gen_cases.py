#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))
import ipte_model as model  # noqa: E402

CASES = pathlib.Path(__file__).resolve().parent / "cases"
BY = "tests/gen_cases.py from model/ipte_model.py"


def enabled_ids(config, chunk, best_first=True):
    ids = [chunk * model.CHUNK_BITS + bit for bit in range(model.CHUNK_BITS)]
    ids = [ident for ident in ids if config.enabled(ident)]
    return sorted(ids, key=lambda ident: (config.priority(ident), ident), reverse=not best_first)


def disabled_ids(config, chunk):
    return [chunk * model.CHUNK_BITS + bit for bit in range(model.CHUNK_BITS) if not config.enabled(chunk * model.CHUNK_BITS + bit)]


# CONFIGURATIONS
def configurations():
    main = model.Config.random(random.Random(11), enabled=0.75)
    alt = model.Config.random(random.Random(12), enabled=0.5)
    virus = model.Config.random(random.Random(13), enabled=0.9)
    model.write_config(CASES / "cfg_main.hex", main, BY)
    model.write_config(CASES / "cfg_alt.hex", alt, BY)
    model.write_config(CASES / "cfg_virus.hex", virus, BY)
    return main, alt, virus


# POWER VIRUS IMAGE
def virus_image(folder=CASES, seed=21):
    """Dense random pending bits, about half of each chunk, in every chunk of every core, since the workload takes
    all 32 chunks of each core in rotation. With nine IDs in ten enabled every line has offers to scan, and fills and
    writebacks carry random data."""
    rng = random.Random(seed)
    image = [rng.getrandbits(model.CHUNK_BITS) for _ in range(model.CORES * model.CHUNKS)]
    model.write_image(folder / "mem_virus.hex", image, BY)


# OTHER INSTANCES OF THE POWER VIRUS
def virus_tables(folder, instance):
    """Another configuration and image for the workload run, for instance sweeps of the power virus."""
    folder.mkdir(parents=True, exist_ok=True)
    config = model.Config.random(random.Random(f"virus configuration {instance}"), enabled=0.9)
    model.write_config(folder / "cfg_virus.hex", config, BY)
    virus_image(folder, f"virus image {instance}")


# PRELOADED TABLES
def preload_image(main):
    """Pending bits in memory before the cores are enabled: none, a few chunks, more chunks than lines, disabled only."""
    rng = random.Random(31)
    engine = model.Engine(main)
    for core in range(model.CORES):
        kind = core % 4
        if kind == 0:
            continue
        count = {1: rng.randint(1, model.LINES_PER_CORE), 2: model.LINES_PER_CORE + 4, 3: 3}[kind]
        for chunk in rng.sample(range(model.CHUNKS), count):
            for _ in range(rng.randint(1, 6)):
                pool = disabled_ids(main, chunk) if kind == 3 else enabled_ids(main, chunk)
                engine.pending[core] |= 1 << rng.choice(pool)
        if kind == 3:
            engine.pending[core] |= 1 << rng.choice(enabled_ids(main, rng.randrange(model.CHUNKS)))
    model.write_image(CASES / "mem_preload.hex", engine.image(), BY)
    model.write_offers(CASES / "offers_preload.hex", engine, BY)
    return engine.image()


# RANDOM TRAFFIC WITH MISSES AND EVICTIONS
def mix_trace(main, start):
    rng = random.Random(41)
    engine = model.Engine(main, start)
    working = {core: rng.sample(range(model.CHUNKS), model.LINES_PER_CORE + 3) for core in range(model.CORES)}
    entries = []
    for _ in range(1500):
        core = rng.randrange(model.CORES)
        chunk = rng.choice(working[core])
        ident = chunk * model.CHUNK_BITS + rng.randrange(model.CHUNK_BITS)
        roll = rng.random()
        if roll < 0.03:
            word = model.message(rng.choice((2, 3)), core, ident)
        elif roll < 0.05:
            word = model.message(model.OP_SET, core, ident, junk=1 << rng.randrange(11))
        elif roll < 0.30:
            word = model.message(model.OP_CLEAR, core, ident)
        else:
            word = model.message(model.OP_SET, core, ident)
        gap = 0 if rng.random() < 0.7 else rng.randint(1, 6)
        entries.append((gap, word))
        engine.apply(word)
    model.write_trace(CASES / "trace_mix.hex", entries, BY)
    model.write_offers(CASES / "offers_mix.hex", engine, BY)
    model.write_image(CASES / "image_mix.hex", engine.image(), BY)
    return engine


# SPILLED CHUNK HOLDING THE BEST ID
def spill_trace(main, start):
    """One core a partition, with nothing pending before, gets its unique best ID first and then sets of worse IDs
    in more chunks than it has lines, so the chunk of the best ID may be spilled."""
    rng = random.Random(51)
    engine = model.Engine(main, start)
    entries = []
    for part in range(model.CORES // model.CORES_PER_PART):
        core = 8 * part + 4
        assert engine.pending[core] == 0
        chunks = rng.sample(range(model.CHUNKS), model.LINES_PER_CORE + 3)
        best = min(enabled_ids(main, chunks[0]), key=lambda ident: (main.priority(ident), ident))
        entries.append((0, model.message(model.OP_SET, core, best)))
        for _ in range(3):
            for chunk in chunks[1:]:
                worse = [ident for ident in enabled_ids(main, chunk) if main.priority(ident) > main.priority(best)]
                entries.append((rng.randint(0, 2), model.message(model.OP_SET, core, rng.choice(worse))))
    for gap, word in entries:
        engine.apply(word)
    model.write_trace(CASES / "trace_spill.hex", entries, BY)
    model.write_offers(CASES / "offers_spill.hex", engine, BY)
    model.write_image(CASES / "image_spill.hex", engine.image(), BY)
    return engine


# REPEATED EVICTION OF ONE CHUNK
def evict_trace(main, start):
    """One core a partition cycles through one more chunk than it has lines, so each chunk is evicted dirty and
    missed again soon after, while its writeback may still be outstanding."""
    rng = random.Random(61)
    engine = model.Engine(main, start)
    entries = []
    rounds = {part: rng.sample(range(model.CHUNKS), model.LINES_PER_CORE + 1) for part in range(8)}
    for step in range(6 * (model.LINES_PER_CORE + 1)):
        for part in range(8):
            core = 8 * part + 2
            chunk = rounds[part][step % len(rounds[part])]
            ident = chunk * model.CHUNK_BITS + rng.randrange(model.CHUNK_BITS)
            op = model.OP_CLEAR if rng.random() < 0.2 else model.OP_SET
            entries.append((rng.randint(0, 1), model.message(op, core, ident)))
    for gap, word in entries:
        engine.apply(word)
    model.write_trace(CASES / "trace_evict.hex", entries, BY)
    model.write_offers(CASES / "offers_evict.hex", engine, BY)
    model.write_image(CASES / "image_evict.hex", engine.image(), BY)
    return engine


# PAIRS TO ONE UNCACHED CHUNK AT FULL RATE
def pairs_trace(main, start):
    """Messages at one a cycle, each partition in turn. Every message misses on a fresh chunk, and every eighth
    message into a partition repeats the chunk of the one before it, 8 cycles later, while that chunk is filled."""
    rng = random.Random(71)
    engine = model.Engine(main, start)
    next_chunk = {core: rng.randrange(model.CHUNKS) for core in range(model.CORES)}
    last = {}
    entries = []
    for index in range(3072):
        part = index % 8
        turn = index // 8
        if turn % 8 == 7:
            core, chunk = last[part]
        else:
            core = 8 * part + (turn % 8)
            chunk = next_chunk[core]
            next_chunk[core] = (chunk + 1) % model.CHUNKS
        ident = chunk * model.CHUNK_BITS + rng.randrange(model.CHUNK_BITS)
        entries.append((0, model.message(model.OP_SET, core, ident)))
        last[part] = (core, chunk)
    for gap, word in entries:
        engine.apply(word)
    model.write_trace(CASES / "trace_pairs.hex", entries, BY)
    model.write_offers(CASES / "offers_pairs.hex", engine, BY)
    model.write_image(CASES / "image_pairs.hex", engine.image(), BY)
    return engine


def main():
    parser = argparse.ArgumentParser(description="Writes the bench's cases")
    parser.add_argument("--virus-tables", type=int, metavar="N", help="write only the power virus tables of instance N")
    parser.add_argument("--out", type=pathlib.Path, help="folder for --virus-tables")
    args = parser.parse_args()
    if args.virus_tables is not None:
        if args.out is None:
            parser.error("--virus-tables needs --out")
        virus_tables(args.out, args.virus_tables)
        return
    CASES.mkdir(parents=True, exist_ok=True)
    model.write_words(CASES / "lines_per_core.hex", [model.LINES_PER_CORE], 2, BY)
    main_config, _, _ = configurations()
    virus_image()
    start = preload_image(main_config)
    spill_trace(main_config, start)
    mixed = mix_trace(main_config, start)
    evicted = evict_trace(main_config, mixed.image())
    pairs_trace(main_config, evicted.image())


if __name__ == "__main__":
    main()
