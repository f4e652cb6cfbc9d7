# ----------------------------------------------------------------------------
# test_tosb_model.py  Self-test of the reference model
# ----------------------------------------------------------------------------
import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tosb_model as m  # noqa: E402


# ============================================================================
# Common functions
# ============================================================================
def run_copy(intake, rows, fmt, base=0, group=3, last_at=None):
    """Feed one copy's beats; last_at moves smem_last to another beat."""
    intake.accept_descriptor(m.Descriptor(base, rows, fmt, group))
    total = m.copy_beats(rows, fmt)
    final = total - 1 if last_at is None else last_at
    writes = []
    for index in range(final + 1):
        data = (index + 1) * 0x0101 | (index << 200)
        writes += intake.accept_beat(data, index == final)
    return writes


def idle_pins(**values):
    return m.Inputs(**values)


def run_cycles(model, count, **values):
    return [model.cycle(idle_pins(**values)) for _ in range(count)]


def out_of_reset(model):
    run_cycles(model, 2, core_rst_n=0)
    run_cycles(model, 3)
    assert model.out.arr_ready == 1


# ============================================================================
# Address map
# ============================================================================
def test_a_word0_and_b_word4_use_different_banks():
    assert m.port_location(0, 0) == (0, 0)
    assert m.port_location(1, 4) == (4, 1)


def test_ports_never_share_a_bank():
    a_banks = {m.port_location(0, addr)[0] for addr in range(1024)}
    b_banks = {m.port_location(1, addr)[0] for addr in range(1024)}
    assert a_banks == {0, 1, 2, 3}
    assert b_banks == {4, 5, 6, 7}


def test_address_order_reads_each_bank_twice_in_eight_cycles():
    for start in range(16):
        banks = [m.port_location(0, (start + i) % 1024)[0] for i in range(8)]
        assert all(banks.count(bank) == 2 for bank in range(4))


def test_beat_pair_targets():
    intake = m.Intake()
    writes = run_copy(intake, 2, m.E2M1, base=0x80 | 127)
    element = [w for w in writes if isinstance(w, m.ElementWrite)]
    assert [(w.region, w.row, w.word) for w in element[:2]] == [(1, 127, 0), (1, 127, 1)]
    assert [(w.row, w.word) for w in element[6:8]] == [(127, 6), (127, 7)]
    assert [(w.row, w.word) for w in element[8:10]] == [(0, 0), (0, 1)]
    banks = {m.element_location(w.region, w.row, w.word) for w in element[2:4]}
    assert banks == {(6, 254), (7, 254)}


# ============================================================================
# Completions and framing
# ============================================================================
@pytest.mark.parametrize("rows, fmt, beats, count", [
    (32, m.E4M3, 132, 4224),
    (32, m.E2M1, 136, 4352),
    (33, m.E4M3, 137, 4356),
    (33, m.E2M1, 141, 4488),
])
def test_completion_bytes(rows, fmt, beats, count):
    assert m.copy_beats(rows, fmt) == beats
    intake = m.Intake()
    writes = run_copy(intake, rows, fmt, group=5)
    assert sum(isinstance(w, m.ElementWrite) for w in writes) == rows * 8
    assert sum(isinstance(w, m.ScaleWrite) for w in writes) == rows
    done = intake.complete(5, count)
    assert done.bytes == count
    assert intake.frame_errors == 0


def test_early_last_ends_the_copy():
    intake = m.Intake()
    writes = run_copy(intake, 2, m.E4M3, last_at=2)
    assert sum(isinstance(w, m.ElementWrite) for w in writes) == 4
    assert intake.complete(3, 0).bytes == 0
    assert intake.frame_errors == 1


def test_missing_last_drops_to_the_next_last():
    intake = m.Intake()
    intake.accept_descriptor(m.Descriptor(0, 1, m.E2M1, 1))
    intake.accept_descriptor(m.Descriptor(8, 1, m.E2M1, 2))
    for index in range(5):
        intake.accept_beat(index, False)
    assert intake.dropping
    assert intake.accept_beat(99, False) == []
    assert intake.accept_beat(99, True) == []
    writes = []
    for index in range(5):
        writes += intake.accept_beat(index, index == 4)
    assert {w.row for w in writes} == {8}
    assert intake.complete(1, 0).bytes == 0
    assert intake.complete(2, 136).bytes == 136
    assert intake.frame_errors == 1


def test_missing_last_completes_before_the_tail():
    intake = m.Intake()
    intake.accept_descriptor(m.Descriptor(0, 1, m.E4M3, 1))
    for index in range(5):
        intake.accept_beat(index, False)
    assert intake.complete(1, 0).bytes == 0
    assert intake.dropping
    assert not intake.copies_open()
    assert intake.beat_allowed()
    assert intake.accept_beat(99, True) == []
    assert not intake.dropping


def test_bist_takes_the_macros_while_the_tail_is_dropped():
    model = m.Tosb()
    model.intake.accept_descriptor(m.Descriptor(0, 1, m.E2M1, 1))
    for index in range(5):
        model.intake.accept_beat(index, False)
    model.bist_begin()
    with pytest.raises(m.ModelError):
        model.bist_take()
    model.intake.complete(1, 0)
    model.bist_take()
    assert model.intake.dropping


def test_completion_out_of_order_is_an_error():
    intake = m.Intake()
    run_copy(intake, 1, m.E4M3, group=1)
    run_copy(intake, 1, m.E4M3, group=2)
    with pytest.raises(m.ModelError):
        intake.complete(2, 132)


def test_queue_holds_four_copies():
    intake = m.Intake()
    for group in range(4):
        intake.accept_descriptor(m.Descriptor(0, 1, m.E4M3, group))
    with pytest.raises(m.ModelError):
        intake.accept_descriptor(m.Descriptor(0, 1, m.E4M3, 4))


# ============================================================================
# Scale words
# ============================================================================
SCALE_BEAT = sum(i << (8 * i) for i in range(32))


def test_e4m3_scale_word_repeats_each_byte():
    assert m.scale_word(m.E4M3, SCALE_BEAT, 1) == 0x0707060605050404
    assert m.scale_word(m.E4M3, SCALE_BEAT, 7) == 0x1F1F1E1E1D1D1C1C


def test_e2m1_scale_word_takes_eight_bytes():
    assert m.scale_word(m.E2M1, SCALE_BEAT, 0) == 0x0706050403020100
    assert m.scale_word(m.E2M1, SCALE_BEAT, 2) == 0x1716151413121110


def test_scale_word_follows_the_group():
    intake = m.Intake()
    writes = run_copy(intake, 9, m.E4M3)
    scale = [w for w in writes if isinstance(w, m.ScaleWrite)]
    assert [w.row for w in scale] == list(range(9))
    second_group_beat = (33 + 1) * 0x0101 | (33 << 200)
    assert scale[8].data == m.scale_word(m.E4M3, second_group_beat, 0)


# ============================================================================
# Operand reads
# ============================================================================
def test_operand_read_latency_and_old_or_new():
    model = m.Tosb()
    out_of_reset(model)
    model.cycle(idle_pins(smem_desc_valid=1, smem_desc_ready=1, smem_desc_rows=0))
    for index in range(5):
        model.cycle(idle_pins(smem_valid=1, smem_ready=1, smem_data=index or 0xAB,
                              smem_last=int(index == 4)))
    outs = [model.cycle(idle_pins(arr_a_valid=1, arr_a_addr=0))]
    outs += [model.cycle(idle_pins(smem_done_valid=1, smem_done_bytes=132))]
    outs += [model.cycle(idle_pins(arr_a_valid=1, arr_a_addr=0))]
    outs += run_cycles(model, 6)
    assert [o.arr_a_rvalid for o in outs] == [0, 0, 0, 0, 0, 1, 0, 1, 0]
    assert outs[5].arr_a_data == {None, 1}
    assert outs[7].arr_a_data == {1}
    assert outs[7].arr_a_scale == {0xAB}


def test_requests_ignored_without_arr_ready():
    model = m.Tosb()
    outs = run_cycles(model, 3, core_rst_n=0, arr_a_valid=1, arr_acc_rd_en=1)
    outs += run_cycles(model, 8)
    assert not any(o.arr_a_rvalid or o.arr_acc_rd_valid for o in outs)


# ============================================================================
# Accumulators
# ============================================================================
def test_same_cycle_read_and_write_return_the_old_row():
    model = m.Tosb()
    out_of_reset(model)
    model.cycle(idle_pins(arr_acc_wr_en=1, arr_acc_wr_addr=9, arr_acc_wr_mask=0xFF,
                          arr_acc_wr_data=0x11))
    outs = [model.cycle(idle_pins(arr_acc_rd_en=1, arr_acc_rd_addr=9, arr_acc_wr_en=1,
                                  arr_acc_wr_addr=9, arr_acc_wr_mask=0x01,
                                  arr_acc_wr_data=0x22))]
    outs += [model.cycle(idle_pins(arr_acc_rd_en=1, arr_acc_rd_addr=9))]
    outs += run_cycles(model, 5)
    assert [o.arr_acc_rd_valid for o in outs] == [0, 0, 0, 0, 0, 1, 1]
    assert outs[5].arr_acc_rd_data == 0x11
    assert outs[6].arr_acc_rd_data == 0x22


def test_drain_takes_free_slots_in_order():
    model = m.Tosb()
    out_of_reset(model)
    for row in (126, 127, 0):
        model.cycle(idle_pins(arr_acc_wr_en=1, arr_acc_wr_addr=row, arr_acc_wr_mask=0xFF,
                              arr_acc_wr_data=row + 1000))
    assert model.out.arr_drain_ready == 1
    outs = [model.cycle(idle_pins(arr_drain_valid=1, arr_drain_row=126, arr_drain_rows=2,
                                  arr_acc_rd_en=1, arr_acc_rd_addr=5))]
    outs += [model.cycle(idle_pins(arr_acc_wr_en=1, arr_acc_wr_addr=127,
                                   arr_acc_wr_mask=0xFF, arr_acc_wr_data=7))]
    outs += run_cycles(model, 8)
    assert [o.arr_drain_ready for o in outs] == [1, 0, 0, 0, 0, 1, 1, 1, 1, 1]
    drained = [(i, o.arr_acc_rd_data, o.arr_drain_last)
               for i, o in enumerate(outs) if o.arr_drain_data_valid]
    assert drained == [(6, 1126, 0), (7, 7, 0), (8, 1000, 1)]
    assert outs[5].arr_acc_rd_valid == 1
    assert not any(o.arr_acc_rd_valid and o.arr_drain_data_valid for o in outs)


# ============================================================================
# Registers
# ============================================================================
def test_register_map():
    status = m.BistStatus(done=True, passed=True, fail=0, cycles=6000)
    assert m.apb_read(0x000, status, 0) == (0x0B5B0002, 0)
    assert m.apb_read(0x008, status, 0) == (0b110, 0)
    assert m.apb_read(0x014, status, 3) == (3, 0)
    assert m.apb_read(0x018, status, 0) == (0, 1)
    assert m.tap_status(m.BistStatus(fail=1 << 13)) == 1 << 16


def test_frame_errors_clear():
    intake = m.Intake()
    run_copy(intake, 2, m.E4M3, last_at=2)
    assert intake.frame_errors == 1
    assert m.apb_write_clears(0x014) and not m.apb_write_clears(0x004)
    intake.clear_frame_errors()
    assert intake.frame_errors == 0
    intake.clear_frame_errors(error_at_edge=True)
    assert intake.frame_errors == 1
