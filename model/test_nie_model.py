import pytest

from nie_model import (
    Command, Completion, Engine, ScatterEntry, Waiting, Accepted, build_prp,
    cid_value, list_address, make_cqe,
    STATUS_INVALID_FIELD, STATUS_SQ_DELETION, STATUS_INVALID_NAMESPACE,
    STATUS_PRP_OFFSET,
)

BASE = 0x0000004000020000
READ = 0x02
WRITE = 0x01
FLUSH = 0x00


def scatter(*pairs):
    entries = [ScatterEntry(address, length) for address, length in pairs]
    entries[-1].last = True
    return entries


def engine_with_drive(drive=3, sector_4k=False):
    engine = Engine(BASE)
    engine.configure(drive, [(0x10, sector_4k), (0x20, not sector_4k)],
                     dstrd=0, doorbell_base=0x8000_0000)
    engine.enable(drive)
    return engine


def command(drive=3, opcode=READ, nsid=0x10, nlb=7, tag=0x55, slba=0x1234):
    return Command(tag=tag, drive=drive, opcode=opcode, nsid=nsid, slba=slba, nlb=nlb)


# FORMATS

def test_command_word_round_trip():
    original = Command(tag=0xBEEF, drive=9, opcode=0x02, nsid=0xCAFE0001,
                       slba=0x0000_1234_5678_9ABC, nlb=0x00FF)
    word = original.encode()
    assert word & 0xFFFF == 0xBEEF
    assert (word >> 16) & 0xF == 9
    assert (word >> 112) & 0xFFFF == 0x00FF
    assert Command.decode(word) == original


def test_scatter_word_round_trip():
    entry = ScatterEntry(0x0000_0001_2345_6000, 0x3000, True)
    assert ScatterEntry.decode(entry.encode()) == entry
    assert entry.encode() >> 96 == 1


def test_completion_word():
    completion = Completion(tag=0x1234, status=0x4002, engine=True)
    assert completion.word == 0x1234 | 0x4002 << 16 | 1 << 31


# COMMAND CHECKS

def test_direction_both_rejected():
    engine = engine_with_drive()
    result = engine.offer(command(opcode=0x03), scatter((0x1000, 0x1000)))
    assert result == Completion(0x55, STATUS_INVALID_FIELD, True)


def test_reserved_bits_rejected():
    engine = engine_with_drive()
    bad = command(opcode=FLUSH)
    bad.reserved = 0x8
    assert engine.offer(bad).status == STATUS_INVALID_FIELD


def test_disabled_drive_rejected():
    engine = engine_with_drive()
    result = engine.offer(command(drive=4), scatter((0x1000, 0x1000)))
    assert result.status == STATUS_SQ_DELETION


def test_inactive_nsid_rejected():
    engine = engine_with_drive()
    engine.drives[3].namespaces[1].active = False
    result = engine.offer(command(nsid=0x20, nlb=0), scatter((0x1000, 0x1000)))
    assert result.status == STATUS_INVALID_NAMESPACE


def test_unknown_nsid_rejected():
    engine = engine_with_drive()
    assert engine.offer(command(nsid=0x30, opcode=FLUSH)).status == STATUS_INVALID_NAMESPACE


@pytest.mark.parametrize("opcode, drive, nsid, pairs, status", [
    (0x03, 4, 0x30, [(0x1002, 0x10)], STATUS_INVALID_FIELD),
    (READ, 4, 0x30, [(0x1002, 0x10)], STATUS_SQ_DELETION),
    (READ, 3, 0x30, [(0x1002, 0x10)], STATUS_INVALID_NAMESPACE),
    (READ, 3, 0x10, [(0x1002, 0x10)], STATUS_PRP_OFFSET),
    (READ, 3, 0x10, [(0x1000, 0x10)], STATUS_INVALID_FIELD),
])
def test_first_failing_check_wins(opcode, drive, nsid, pairs, status):
    engine = engine_with_drive()
    result = engine.offer(command(opcode=opcode, drive=drive, nsid=nsid), scatter(*pairs))
    assert result.status == status
    assert result.engine
    assert engine.rejects == 1


def test_rejected_command_changes_no_state():
    engine = engine_with_drive()
    engine.offer(command(nlb=6), scatter((0x1000, 0x1000)))
    assert engine.drives[3].sq_tail == 0
    assert engine.generation[3] == 0
    assert not any(engine.list_busy)


# LIST SHAPE AND TOTAL

@pytest.mark.parametrize("pairs", [
    [(0x1002, 0x0FFE)],
    [(0x1000, 0x0FFE)],
    [(0x1000, 0x0800), (0x2000, 0x0800)],
    [(0x1000, 0x1000), (0x2800, 0x0800)],
    [(0x1000, 0x1000), (0x2000, 0x0800), (0x3000, 0x0800)],
])
def test_shape_rejections(pairs):
    verdict = build_prp(scatter(*pairs), nlb=0, sector_4k=False)
    assert verdict.status == STATUS_PRP_OFFSET


def test_shape_wins_over_total():
    verdict = build_prp(scatter((0x1000, 0x0800), (0x2000, 0x0100)), nlb=99, sector_4k=False)
    assert verdict.status == STATUS_PRP_OFFSET


@pytest.mark.parametrize("nlb, sector_4k, length, ok", [
    (0, False, 0x200, True),
    (0, True, 0x1000, True),
    (7, False, 0x1000, True),
    (0, False, 0x1000, False),
    (7, True, 0x1000, False),
])
def test_total_uses_one_based_count(nlb, sector_4k, length, ok):
    verdict = build_prp(scatter((0x10000, length)), nlb=nlb, sector_4k=sector_4k)
    assert verdict.ok == ok
    if not ok:
        assert verdict.status == STATUS_INVALID_FIELD


# PAGE COUNTS AND PRP2

def test_one_page_has_zero_prp2():
    verdict = build_prp(scatter((0x7_0000_0200, 0x0200)), nlb=0, sector_4k=False)
    assert (verdict.prp1, verdict.prp2, len(verdict.pages)) == (0x7_0000_0200, 0, 1)


def test_unaligned_start_within_page_is_one_page():
    verdict = build_prp(scatter((0x1E00, 0x0200)), nlb=0, sector_4k=False)
    assert len(verdict.pages) == 1


def test_two_pages_give_second_page_address():
    verdict = build_prp(scatter((0x1_0000_0E00, 0x0400)), nlb=1, sector_4k=False)
    assert verdict.pages == [0x1_0000_0E00, 0x1_0000_1000]
    assert verdict.prp2 == 0x1_0000_1000


def test_two_entries_two_pages():
    verdict = build_prp(scatter((0x5000, 0x1000), (0x9000, 0x1000)), nlb=1, sector_4k=True)
    assert (verdict.prp1, verdict.prp2) == (0x5000, 0x9000)


def test_three_pages_use_a_list():
    verdict = build_prp(scatter((0xA800, 0x0800), (0x20000, 0x1000), (0x40000, 0x0200)),
                        nlb=12, sector_4k=False, list_base=0xDEAD000)
    assert verdict.ok
    assert verdict.prp1 == 0xA800
    assert verdict.prp2 == 0xDEAD000
    assert verdict.list_entries == [0x20000, 0x40000]


def test_sixty_five_pages_accepted():
    verdict = build_prp(scatter((0x100000, 65 * 0x1000)), nlb=64, sector_4k=True)
    assert verdict.ok
    assert len(verdict.list_entries) == 64
    assert verdict.list_entries[-1] == 0x100000 + 64 * 0x1000


def test_sixty_six_pages_rejected():
    verdict = build_prp(scatter((0x100000, 66 * 0x1000)), nlb=65, sector_4k=True)
    assert verdict.status == STATUS_INVALID_FIELD


def test_offset_start_sixty_five_pages():
    verdict = build_prp(scatter((0x100800, 64 * 0x1000)), nlb=511, sector_4k=False)
    assert verdict.ok
    assert len(verdict.pages) == 65


def test_offset_start_sixty_six_pages_rejected():
    verdict = build_prp(scatter((0x100800, 65 * 0x1000)), nlb=519, sector_4k=False)
    assert verdict.status == STATUS_INVALID_FIELD


# LIST ADDRESSES

@pytest.mark.parametrize("index, offset", [
    (0, 0x0C00), (1, 0x0E00), (2, 0x2C00), (3, 0x2E00), (30, 0x1EC00), (31, 0x1EE00),
])
def test_list_address(index, offset):
    assert list_address(BASE, index) == BASE + offset


def test_first_list_from_empty_pool_is_zero():
    engine = engine_with_drive()
    result = engine.offer(command(nlb=23), scatter((0x10000, 0x3000)))
    assert isinstance(result, Accepted)
    assert result.list_index == 0
    assert result.sqe[32:40] == (BASE + 0x0C00).to_bytes(8, "little")
    data, response = engine.read_beat(0x0C00)
    assert response == "OKAY"
    assert data[0:16] == (0x11000).to_bytes(8, "little") + (0x12000).to_bytes(8, "little")


def test_lists_alternate_between_pairs():
    engine = engine_with_drive()
    engine.offer(command(nlb=23, tag=1), scatter((0x10000, 0x3000)))
    second = engine.offer(command(nlb=23, tag=2), scatter((0x20000, 0x3000)))
    third = engine.offer(command(nlb=23, tag=3), scatter((0x30000, 0x3000)))
    assert second.list_index == 16
    assert second.sqe[32:40] == (BASE + 0x10C00).to_bytes(8, "little")
    assert third.list_index == 1
    assert third.sqe[32:40] == (BASE + 0x0E00).to_bytes(8, "little")


# SQE ASSEMBLY

def test_sqe_fields():
    engine = engine_with_drive()
    result = engine.offer(command(nlb=1, slba=0xABCD_1234_5678), scatter((0x3000_0E00, 0x0400)))
    sqe = result.sqe
    assert len(sqe) == 64
    assert sqe[0] == READ
    assert sqe[1] == 0
    assert int.from_bytes(sqe[2:4], "little") == cid_value(0, 0)
    assert int.from_bytes(sqe[4:8], "little") == 0x10
    assert sqe[8:24] == bytes(16)
    assert int.from_bytes(sqe[24:32], "little") == 0x3000_0E00
    assert int.from_bytes(sqe[32:40], "little") == 0x3000_1000
    assert int.from_bytes(sqe[40:48], "little") == 0xABCD_1234_5678
    assert int.from_bytes(sqe[48:50], "little") == 1
    assert sqe[50:64] == bytes(14)


def test_sqe_without_data_has_zero_prps():
    engine = engine_with_drive()
    result = engine.offer(command(opcode=FLUSH, nlb=0))
    assert result.sqe[24:40] == bytes(16)


def test_sqe_readable_in_window():
    engine = engine_with_drive(drive=5)
    engine.offer(command(drive=5, nlb=0), scatter((0x4000, 0x200)))
    engine.offer(command(drive=5, nlb=0, tag=9), scatter((0x8000, 0x200)))
    low, response = engine.read_beat(5 * 0x2000 + 0x40)
    high, _ = engine.read_beat(5 * 0x2000 + 0x60)
    assert response == "OKAY"
    assert low + high == engine.drives[5].sq[1]


# COMMAND IDS

def test_cid_lowest_free_slot_and_generation():
    engine = engine_with_drive()
    first = engine.offer(command(opcode=FLUSH, tag=1))
    second = engine.offer(command(opcode=FLUSH, tag=2))
    assert (first.slot, first.cid) == (0, 0x0000)
    assert (second.slot, second.cid) == (1, 0x0021)

    engine.post_cqe(3, 0, make_cqe(first.cid, 2, 0, 1))
    engine.scan(3)
    third = engine.offer(command(opcode=FLUSH, tag=3))
    assert (third.slot, third.cid) == (0, cid_value(2, 0))


def test_generation_is_per_drive():
    engine = engine_with_drive(drive=3)
    engine.configure(7, [(0x10, False)])
    engine.enable(7)
    engine.offer(command(opcode=FLUSH, drive=3))
    engine.offer(command(opcode=FLUSH, drive=3))
    result = engine.offer(command(opcode=FLUSH, drive=7))
    assert result.cid == cid_value(0, 0)


def test_generation_wraps_at_eight_bits():
    engine = engine_with_drive()
    engine.generation[3] = 0xFF
    result = engine.offer(command(opcode=FLUSH))
    assert result.cid == cid_value(0xFF, 0) == 0x1FE0
    assert engine.generation[3] == 0


def test_sq_full_waits_then_resumes():
    engine = engine_with_drive()
    for tag in range(31):
        assert isinstance(engine.offer(command(opcode=FLUSH, tag=tag)), Accepted)
    assert engine.offer(command(opcode=FLUSH, tag=31)) == Waiting("sq_full")
    engine.post_cqe(3, 0, make_cqe(cid_value(0, 0), 1, 0, 1))
    engine.scan(3)
    result = engine.resume()
    assert isinstance(result, Accepted)
    assert result.tail == 0


def test_no_cid_waits():
    engine = engine_with_drive()
    for tag in range(31):
        engine.offer(command(opcode=FLUSH, tag=tag))
    engine.drives[3].sq_head = 16
    engine.offer(command(opcode=FLUSH, tag=31))
    assert engine.waiting is None
    assert engine.offer(command(opcode=FLUSH, tag=32)) == Waiting("no_cid")


def test_waiting_command_keeps_its_nsid_check():
    engine = engine_with_drive()
    for tag in range(31):
        engine.offer(command(opcode=FLUSH, tag=tag))
    assert engine.offer(command(opcode=FLUSH, nsid=0x20, tag=31)) == Waiting("sq_full")
    engine.configure(3, [(0x10, False), (0x30, False)])
    engine.post_cqe(3, 0, make_cqe(cid_value(0, 0), 1, 0, 1))
    engine.scan(3)
    assert isinstance(engine.resume(), Accepted)


def test_rejected_command_takes_no_list():
    engine = engine_with_drive()
    for tag in range(33):
        result = engine.offer(command(nlb=31, tag=tag), scatter((0x10000, 0x3800)))
        assert result.status == STATUS_INVALID_FIELD
    result = engine.offer(command(nlb=23, tag=40), scatter((0x10000, 0x3000)))
    assert result.list_index == 0


# COMPLETION SCANNING

def test_completion_returns_tag_status_and_dword():
    engine = engine_with_drive()
    accepted = engine.offer(command(nlb=0, tag=0x77), scatter((0x1000, 0x200)))
    engine.post_cqe(3, 0, make_cqe(accepted.cid, 1, 0x0281, 1, dw0=0xA5A5))
    [completion] = engine.scan(3)
    assert completion == Completion(0x77, 0x0281, False, 0xA5A5)
    assert engine.drives[3].sq_head == 1
    assert engine.drives[3].cq_head == 1
    assert not engine.slots[3][0].busy


def test_two_cqes_in_one_beat():
    engine = engine_with_drive()
    first = engine.offer(command(opcode=FLUSH, tag=1))
    second = engine.offer(command(opcode=FLUSH, tag=2))
    data = make_cqe(second.cid, 2, 0, 1) + make_cqe(first.cid, 2, 0, 1)
    assert engine.write_beat(3 * 0x2000 + 0x1000, data, 0xFFFF_FFFF) == "OKAY"
    completions = engine.scan(3)
    assert [completion.tag for completion in completions] == [2, 1]
    assert engine.drives[3].cq_head == 2
    assert engine.ring()[-1].data >> 32 == 2


def test_scan_stops_at_old_phase():
    engine = engine_with_drive()
    accepted = engine.offer(command(opcode=FLUSH, tag=1))
    engine.post_cqe(3, 0, make_cqe(accepted.cid, 1, 0, 1))
    engine.post_cqe(3, 1, make_cqe(accepted.cid, 1, 0, 0))
    assert len(engine.scan(3)) == 1
    assert engine.drives[3].cq_head == 1


def test_phase_wraps_after_thirty_two_entries():
    engine = engine_with_drive()
    state = engine.drives[3]
    for round in range(40):
        accepted = engine.offer(command(opcode=FLUSH, tag=round))
        entry = state.cq_head
        phase = 1 if round < 32 else 0
        engine.post_cqe(3, entry, make_cqe(accepted.cid, state.sq_tail, 0, phase))
        [completion] = engine.scan(3)
        assert completion.tag == round
    assert state.cq_head == 8
    assert state.phase == 0


def test_stale_phase_after_wrap_is_not_consumed():
    engine = engine_with_drive()
    state = engine.drives[3]
    for round in range(32):
        accepted = engine.offer(command(opcode=FLUSH, tag=round))
        engine.post_cqe(3, round, make_cqe(accepted.cid, state.sq_tail, 0, 1))
        engine.scan(3)
    assert state.cq_head == 0
    assert state.phase == 0
    assert engine.scan(3) == []


@pytest.mark.parametrize("mangle", ["free", "generation", "high_bits"])
def test_unexpected_cqe(mangle):
    engine = engine_with_drive()
    accepted = engine.offer(command(opcode=FLUSH, tag=1))
    cid = {"free": cid_value(0, 5),
           "generation": cid_value(1, 0),
           "high_bits": accepted.cid | 0x2000}[mangle]
    engine.post_cqe(3, 0, make_cqe(cid, 9, 0, 1))
    assert engine.scan(3) == []
    assert engine.unexpected == 1
    assert engine.slots[3][0].busy
    assert engine.drives[3].sq_head == 9
    assert engine.drives[3].cq_head == 1


def test_partial_strobes_drop_half():
    engine = engine_with_drive()
    accepted = engine.offer(command(opcode=FLUSH, tag=1))
    data = make_cqe(accepted.cid, 1, 0, 1) + make_cqe(accepted.cid, 1, 0, 1)
    assert engine.write_beat(3 * 0x2000 + 0x1000, data, 0x7FFF_FFFF) == "SLVERR"
    assert len(engine.scan(3)) == 1
    assert engine.drives[3].cq[1] == bytes(16)


def test_cq_write_to_disabled_drive():
    engine = engine_with_drive()
    assert engine.post_cqe(4, 0, make_cqe(0, 0, 0, 1)) == "SLVERR"


@pytest.mark.parametrize("offset, response", [
    (0x0800, "DECERR"), (0x1200, "DECERR"), (0x0000, "SLVERR"), (0x0C00, "SLVERR"),
])
def test_other_writes(offset, response):
    engine = engine_with_drive()
    assert engine.write_beat(3 * 0x2000 + offset, bytes(32), 0xFFFF_FFFF) == response


# DOORBELLS

def test_doorbell_values_and_strobes():
    engine = engine_with_drive()
    accepted = engine.offer(command(opcode=FLUSH))
    engine.post_cqe(3, 0, make_cqe(accepted.cid, 1, 0, 1))
    engine.scan(3)
    tail, head = engine.ring()
    assert (tail.address, tail.data, tail.strobe) == (0x8000_0000, 1, 0x0F)
    assert (head.address, head.data, head.strobe) == (0x8000_0004, 1 << 32, 0xF0)
    assert engine.ring() == []


def test_doorbell_wide_stride():
    engine = engine_with_drive()
    engine.configure(3, dstrd=1, doorbell_base=0x9000_0000)
    bell = engine.doorbell(3, "cq", 5)
    assert (bell.address, bell.data, bell.strobe) == (0x9000_0008, 5, 0x0F)


def test_newer_value_replaces_unrung():
    engine = engine_with_drive()
    for tag in range(3):
        engine.offer(command(opcode=FLUSH, tag=tag))
    [tail] = engine.ring()
    assert tail.data == 3


def test_doorbell_errors_count():
    engine = engine_with_drive()
    engine.doorbell_response("OKAY")
    engine.doorbell_response("SLVERR")
    engine.doorbell_response("DECERR")
    assert engine.db_errors == 2


def test_pending_drives_scanned():
    engine = engine_with_drive()
    accepted = engine.offer(command(opcode=FLUSH, tag=6))
    engine.post_cqe(3, 0, make_cqe(accepted.cid, 1, 0, 1))
    assert [completion.tag for completion in engine.scan_pending()] == [6]
    assert engine.scan_pending() == []


def test_disabled_drive_gets_no_doorbells():
    engine = engine_with_drive()
    engine.offer(command(opcode=FLUSH))
    engine.disable(3)
    assert engine.ring() == []


# DRIVE FLUSH

def test_flush_completes_outstanding_in_slot_order():
    engine = engine_with_drive()
    tags = [0x30, 0x31, 0x32]
    results = [engine.offer(command(nlb=23, tag=tag), scatter((0x10000, 0x3000))) for tag in tags]
    engine.post_cqe(3, 0, make_cqe(results[0].cid, 1, 0, 1))
    engine.scan(3)
    engine.offer(command(nlb=23, tag=0x33), scatter((0x10000, 0x3000)))

    completions = engine.disable(3)
    assert [completion.tag for completion in completions] == [0x33, 0x31, 0x32]
    assert all(completion.status == STATUS_SQ_DELETION and completion.engine
               for completion in completions)
    state = engine.drives[3]
    assert (state.sq_tail, state.sq_head, state.cq_head, state.phase) == (0, 0, 0, 1)
    assert not any(engine.list_busy)
    assert all(cqe == bytes(16) for cqe in state.cq)


def test_flush_gives_up_sq_room_wait():
    engine = engine_with_drive()
    for tag in range(31):
        engine.offer(command(opcode=FLUSH, tag=tag))
    assert engine.offer(command(nlb=23, tag=31), scatter((0x10000, 0x3000))) == Waiting("sq_full")
    completions = engine.disable(3)
    assert completions[0] == Completion(31, STATUS_SQ_DELETION, True)
    assert [completion.tag for completion in completions[1:]] == list(range(31))
    assert engine.waiting is None
    assert not any(engine.list_busy)
    assert engine.generation[3] == 31
    assert engine.rejects == 32


def test_flush_gives_up_cid_wait():
    engine = engine_with_drive()
    for tag in range(31):
        engine.offer(command(opcode=FLUSH, tag=tag))
    engine.post_cqe(3, 0, make_cqe(cid_value(0, 0), 31, 0, 1))
    engine.scan(3)
    for tag in (31, 32):
        assert isinstance(engine.offer(command(opcode=FLUSH, tag=tag)), Accepted)
    assert engine.offer(command(opcode=FLUSH, tag=33)) == Waiting("no_cid")
    assert not engine.drives[3].sq_full()
    completions = engine.disable(3)
    assert completions[0] == Completion(33, STATUS_SQ_DELETION, True)
    assert [completion.tag for completion in completions[1:]] == [31, *range(1, 31), 32]
    assert engine.waiting is None
    assert engine.generation[3] == 33


def test_room_wait_of_enabled_drive_survives_other_flush():
    engine = engine_with_drive()
    engine.configure(5, [(0x10, False)])
    engine.enable(5)
    for tag in range(31):
        engine.offer(command(drive=5, opcode=FLUSH, tag=tag))
    assert engine.offer(command(drive=5, opcode=FLUSH, tag=31)) == Waiting("sq_full")
    assert engine.disable(3) == []
    assert engine.waiting is not None
    engine.post_cqe(5, 0, make_cqe(cid_value(0, 0), 1, 0, 1))
    engine.scan(5)
    assert isinstance(engine.resume(), Accepted)


def fill_lists(engine, drives=(4, 6)):
    for drive in drives:
        engine.configure(drive, [(0x10, False)])
        engine.enable(drive)
    accepted = []
    for tag in range(32):
        drive = drives[tag % len(drives)]
        accepted.append(engine.offer(command(drive=drive, nlb=23, tag=0x100 + tag),
                                     scatter((0x10000, 0x3000))))
    assert all(engine.list_busy)
    return accepted


def test_flush_gives_up_list_wait():
    engine = engine_with_drive()
    fill_lists(engine)
    tag = 0x40
    assert engine.offer(command(nlb=23, tag=tag), scatter((0x10000, 0x3000))) == Waiting("no_list")
    completions = engine.disable(3)
    assert completions == [Completion(tag, STATUS_SQ_DELETION, True)]
    assert engine.waiting is None
    assert all(engine.list_busy)
    assert engine.rejects == 1


def test_list_wait_of_enabled_drive_survives_other_flush():
    engine = engine_with_drive()
    accepted = fill_lists(engine)
    engine.configure(5, [(0x10, False)])
    engine.enable(5)
    assert engine.offer(command(drive=5, nlb=23, tag=0x50),
                        scatter((0x20000, 0x3000))) == Waiting("no_list")
    assert engine.disable(3) == []
    assert engine.waiting is not None
    engine.post_cqe(4, 0, make_cqe(accepted[0].cid, 1, 0, 1))
    engine.scan(4)
    result = engine.resume()
    assert isinstance(result, Accepted)
    assert result.list_index == accepted[0].list_index


def test_commands_after_flush_are_rejected_until_enabled():
    engine = engine_with_drive()
    engine.disable(3)
    assert engine.offer(command(opcode=FLUSH)).status == STATUS_SQ_DELETION
    engine.enable(3)
    assert isinstance(engine.offer(command(opcode=FLUSH)), Accepted)
