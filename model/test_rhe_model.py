# ============================================================================
# test_rhe_model.py : pytest cases of the reference model
# ============================================================================

import pathlib
import random
import subprocess
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases
import rhe_model as model
from rhe_model import Command, Entry, SlotUse

ROOT = pathlib.Path(__file__).resolve().parent.parent
TAG  = 0x0ABCDEF
OLD  = 0x1000100
NEW  = 0x1000200


def bucket_with(*entries):
    padded = list(entries) + [model.EMPTY] * (model.ENTRIES_PER_BUCKET - len(entries))
    return model.encode_bucket(padded)


def move(identifier, tag=TAG, frame=NEW, bucket=5):
    return Command(model.OP_MOVE, identifier, bucket, tag, frame)


# ============================================================================
# Words
# ============================================================================

def test_bucket_round_trip():
    entries = [Entry(random.getrandbits(28), random.getrandbits(28), random.getrandbits(8)) for _ in range(8)]
    assert model.decode_bucket(model.encode_bucket(entries)) == entries


def test_command_fields():
    command = Command(model.OP_MOVE, 0x5A, 0x123456, 0xFEDCBA9, 0x7654321)
    word = command.encode()
    assert word >> 92 == 1
    assert (word >> 60) & 0xFFFFFF == 0x123456
    assert model.decode_command(word | (0xF << 28)) == command


def test_addresses():
    assert model.bucket_address(0x2A5, 0x000102) == (0x2A5 << 24) | 0x102
    assert model.line_address(0x1234567, 9) == (0x1234567 << 6) | 9


# ============================================================================
# Prepare (step 1)
# ============================================================================

def test_prepare_raises_count():
    line = bucket_with(Entry(TAG, OLD, 7))
    new_line, results, written = model.prepare_group(line, [move(1)], set())
    assert results == [(model.STATUS_OK, OLD)]
    assert written
    assert model.decode_bucket(new_line)[0] == Entry(TAG, OLD, 8)


def test_prepare_tag_absent():
    line = bucket_with(Entry(TAG + 1, OLD, 7), Entry(TAG, OLD + 1, 0))
    new_line, results, written = model.prepare_group(line, [move(1)], set())
    assert results[0][0] == model.STATUS_TAG_ABSENT
    assert not written and new_line == line


@pytest.mark.parametrize("frame, live", [(OLD, set()), (NEW, {OLD}), (NEW, {NEW})])
def test_prepare_frame_busy(frame, live):
    line = bucket_with(Entry(TAG, OLD, 7))
    new_line, results, written = model.prepare_group(line, [move(1, frame=frame)], live)
    assert results[0][0] == model.STATUS_FRAME_BUSY
    assert not written


def test_prepare_count_full_leaves_bucket():
    line = bucket_with(Entry(TAG, OLD, 255))
    new_line, results, written = model.prepare_group(line, [move(1)], set())
    assert results[0] == (model.STATUS_COUNT_FULL, OLD)
    assert not written and new_line == line


def test_prepare_254_reaches_255():
    line = bucket_with(Entry(TAG, OLD, 254))
    new_line, results, _ = model.prepare_group(line, [move(1)], set())
    assert results[0][0] == model.STATUS_OK
    assert model.decode_bucket(new_line)[0].count == 255


def test_duplicate_moves_in_one_group():
    line = bucket_with(Entry(TAG, OLD, 3))
    new_line, results, written = model.prepare_group(line, [move(1), move(2, frame=NEW + 1)], set())
    assert [status for status, _ in results] == [model.STATUS_OK, model.STATUS_FRAME_BUSY]
    assert model.decode_bucket(new_line)[0].count == 4


def test_move_onto_moving_frame():
    line = bucket_with(Entry(TAG, OLD, 3), Entry(TAG + 1, OLD + 1, 3))
    _, results, _ = model.prepare_group(line, [move(1), move(2, tag=TAG + 1, frame=OLD)], set())
    assert [status for status, _ in results] == [model.STATUS_OK, model.STATUS_FRAME_BUSY]


def test_group_of_refusals_writes_nothing():
    line = bucket_with(Entry(TAG, OLD, 255))
    _, results, written = model.prepare_group(line, [move(1), move(2, tag=TAG + 9)], set())
    assert [status for status, _ in results] == [model.STATUS_COUNT_FULL, model.STATUS_TAG_ABSENT]
    assert not written


# ============================================================================
# Commit (step 4)
# ============================================================================

def test_commit_moves_pointer():
    line = bucket_with(Entry(TAG, OLD, 8))
    new_line, statuses, written = model.commit_group(line, [(TAG, OLD, NEW)])
    assert statuses == [model.STATUS_OK] and written
    assert model.decode_bucket(new_line)[0] == Entry(TAG, NEW, 7)


def test_commit_last_referrer_clears_entry():
    line = bucket_with(Entry(TAG, OLD, 1), Entry(TAG + 1, OLD + 1, 4))
    new_line, statuses, written = model.commit_group(line, [(TAG, OLD, NEW)])
    assert statuses == [model.STATUS_LAST_REF] and written
    assert model.decode_bucket(new_line)[0] == model.EMPTY
    assert model.decode_bucket(new_line)[1] == Entry(TAG + 1, OLD + 1, 4)


@pytest.mark.parametrize("entry", [Entry(TAG + 1, OLD, 4), Entry(TAG, OLD + 7, 4), model.EMPTY])
def test_commit_entry_changed(entry):
    line = bucket_with(entry)
    new_line, statuses, written = model.commit_group(line, [(TAG, OLD, NEW)])
    assert statuses == [model.STATUS_ENTRY_CHANGED]
    assert not written and new_line == line


def test_commit_group_one_write():
    line = bucket_with(Entry(TAG, OLD, 2), Entry(TAG + 1, OLD + 1, 1), Entry(TAG + 2, OLD + 2, 5))
    members = [(TAG, OLD, NEW), (TAG + 1, OLD + 1, NEW + 1), (TAG + 5, OLD + 5, NEW + 5)]
    new_line, statuses, written = model.commit_group(line, members)
    assert statuses == [model.STATUS_OK, model.STATUS_LAST_REF, model.STATUS_ENTRY_CHANGED]
    assert written


# ============================================================================
# Groups and the command stream
# ============================================================================

def test_groups_of_four_per_bucket():
    commands = [move(n, bucket=1) for n in range(6)] + [move(6, bucket=2), Command(model.OP_INVALIDATE, 7, 2),
                                                        move(8, bucket=2)]
    sizes = [len(group) for group in model.form_groups(commands)]
    assert sizes == [4, 2, 1, 1, 1]


def test_engine_status_codes():
    address = model.bucket_address(0, 5)
    image = {address: bucket_with(Entry(TAG, OLD, 1), Entry(TAG + 1, OLD + 1, 255))}
    commands = [move(1), move(2, tag=TAG + 1), move(3, tag=TAG + 2), Command(model.OP_FLUSH, 4),
                Command(model.OP_INVALIDATE, 5, 9), Command(7, 6)]
    engine = model.Engine(0, image)
    completions = engine.run(commands)
    assert {i: c.status for i, c in completions.items()} == {1: 0, 2: 3, 3: 1, 4: 0, 5: 0, 6: 6}
    assert model.decode_bucket(engine.image[address])[0] == Entry(TAG, NEW, 1)
    assert len(engine.writes) == 2


def test_workload_case_is_all_moves():
    image, commands = gen_cases.workload_case()
    assert len(commands) == 4 * gen_cases.WORKLOAD_GROUPS
    assert [len(group) for group in model.form_groups(commands)] == [4] * gen_cases.WORKLOAD_GROUPS
    frames = [c.frame for c in commands] + [e.frame for line in image.values() for e in model.decode_bucket(line)]
    assert len(set(frames)) == len(frames)
    completions = model.Engine(gen_cases.WORKLOAD_BKTBASE, image).run(commands)
    assert all(c.status == model.STATUS_OK for c in completions.values())


def test_case_files_are_current(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(tmp_path)], check=True)
    for path in sorted(tmp_path.iterdir()):
        assert path.read_text() == (ROOT / "tests" / "cases" / path.name).read_text(), path.name


# ============================================================================
# Redirect answers (interface section 5)
# ============================================================================

def copied_use(first_write, drain=64):
    use = SlotUse(OLD, NEW, drain=drain)
    for line in range(model.LINES_PER_FRAME):
        use.writes[line] = first_write + line
    return use


def test_unmatched_lookup_answers_itself():
    address = model.line_address(OLD + 3, 4)
    assert model.redirect_answers([copied_use(10)], address, 500) == ({(address, 0)}, False)


def test_fresh_slot_answers_old():
    use = SlotUse(OLD, NEW)
    address = model.line_address(OLD, 0)
    assert model.redirect_answers([use], address, 100) == ({(address, 0)}, True)


@pytest.mark.parametrize("offset, allowed", [(-3, {0}), (0, {0}), (1, {1}), (4, {1})])
def test_window_around_a_line_write(offset, allowed):
    use = SlotUse(OLD, NEW, drain=64)
    use.writes[0] = 150
    use.writes[9] = 200
    address = model.line_address(OLD, 9)
    answers, _ = model.redirect_answers([use], address, 200 + offset)
    assert {moved for _, moved in answers} == allowed
    assert all(a == model.line_address(NEW if m else OLD, 9) for a, m in answers)


def test_write_of_same_slot_answers_old():
    use = SlotUse(OLD, NEW, drain=64)
    use.writes[9] = 200
    use.writes[10] = 240
    address = model.line_address(OLD, 9)
    assert model.redirect_answers([use], address, 240) == ({(address, 0)}, True)
    assert model.redirect_answers([use], address, 239) == ({(model.line_address(NEW, 9), 1)}, True)
    assert model.redirect_answers([use], address, 241) == ({(model.line_address(NEW, 9), 1)}, True)


def test_fresh_until_first_write():
    use = SlotUse(OLD, NEW, drain=64)
    use.writes[0] = 300
    for cycle in (299, 300):
        assert model.redirect_answers([use], model.line_address(OLD, 0), cycle)[0] == {(model.line_address(OLD, 0), 0)}
    assert model.redirect_answers([use], model.line_address(OLD, 0), 301)[0] == {(model.line_address(NEW, 0), 1)}


def test_reused_slot_first_write_answers_old():
    earlier = copied_use(10, drain=0)
    earlier.freed_after = 300
    later = SlotUse(OLD + 50, NEW + 50, drain=0)
    later.writes[0] = 400
    for cycle in range(395, 405):
        answers, required = model.redirect_answers([earlier, later], model.line_address(OLD + 50, 9), cycle)
        assert answers == {(model.line_address(OLD + 50, 9), 0)} and required


def test_drain_from_commit_write_and_freeing():
    use = copied_use(100, drain=64)
    use.commit_write = 180
    address = model.line_address(OLD, 5)
    assert model.redirect_answers([use], address, 243)[1]
    assert not model.redirect_answers([use], address, 244)[1]
    assert len(model.redirect_answers([use], address, 300)[0]) == 2
    use.freed_after = 290
    assert model.redirect_answers([use], address, 300) == ({(address, 0)}, False)


# ============================================================================
# Lock table (interface section 4)
# ============================================================================

def test_front_end_claims_one_cycle_apart():
    table = model.LockTable()
    assert table.step(10, front_claim=7)[0]
    assert not table.step(11, front_claim=7)[0]
    assert table.answers == [(13, True), (14, False)]


def test_same_cycle_front_end_wins():
    table = model.LockTable()
    assert table.step(10, front_claim=7, engine_claim=7) == (True, False)


def test_refused_engine_claim_reserves_bucket():
    table = model.LockTable()
    assert table.step(1, front_claim=7)[0]
    assert table.step(2, engine_claim=7)[1] is False
    table.step(3, front_release=7)
    assert table.step(4, front_claim=7, engine_claim=7) == (False, True)
    table.step(5, engine_release=7)
    assert table.step(6, front_claim=7)[0]


@pytest.mark.parametrize("front_first", [True, False])
def test_claims_one_cycle_apart_across_ports(front_first):
    table = model.LockTable()
    if front_first:
        assert table.step(10, front_claim=7)[0]
        assert table.step(11, engine_claim=7)[1] is False
    else:
        assert table.step(10, engine_claim=7)[1]
        assert table.step(11, front_claim=7)[0] is False
    assert table.holders(7) == 1


def test_full_table_keeps_engine_entries():
    table = model.LockTable()
    for bucket in range(model.FRONT_END_ENTRIES):
        assert table.step(bucket, front_claim=bucket)[0]
    assert not table.step(40, front_claim=100)[0]
    assert table.step(41, engine_claim=101)[1]
    table.step(42, front_release=3)
    assert table.step(43, front_claim=100)[0]


def test_release_of_unheld_bucket_changes_nothing():
    table = model.LockTable()
    table.step(1, front_claim=4)
    table.step(2, front_release=9)
    assert table.front_end == {4}


def test_random_claims_keep_one_holder():
    generator = random.Random(3)
    table = model.LockTable()
    for cycle in range(5000):
        table.step(cycle,
                   front_claim=generator.choice([None, generator.randrange(8)]),
                   engine_claim=generator.choice([None, generator.randrange(8)]),
                   front_release=generator.choice([None, generator.randrange(8)]),
                   engine_release=generator.choice([None, generator.randrange(8)]))
        assert all(table.holders(bucket) <= 1 for bucket in range(8))
        assert len(table.front_end) <= model.FRONT_END_ENTRIES


# ============================================================================
# Read credits (interface section 6)
# ============================================================================

def test_credits_after_reset():
    counter = model.CreditCounter()
    for _ in range(model.LANDING_SLOTS):
        counter.step(credit=True, beat=False)
    assert counter.held == model.LANDING_SLOTS
    with pytest.raises(ValueError):
        counter.step(credit=True, beat=False)


def test_beat_needs_credit():
    with pytest.raises(ValueError):
        model.CreditCounter().step(credit=False, beat=True)
