import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import vti


def unmapped_quads():
    return [vti.same_page_quad(0x01_0000, 0x02_0000, 0x00, pt_sel) for pt_sel in range(vti.NUM_TABLES)]


def candidate_counts(model, quads):
    return [len(model.translate(quad).candidates) for quad in quads]


def test_reset_values_and_id():
    model = vti.Vti()
    assert model.read_register(vti.REG_ID) == 0x56544902
    assert model.read_register(vti.REG_FEEDBACK_ENABLE) == 0xFF
    assert model.read_register(vti.REG_FEEDBACK_WORKING) == 0xFF
    assert candidate_counts(model, unmapped_quads()) == [1] * 8


def test_write_is_staged_until_frame_clear():
    model = vti.Vti()
    quads = unmapped_quads()
    model.write_register(vti.REG_FEEDBACK_ENABLE, 0xFFFF_FF00)
    assert model.read_register(vti.REG_FEEDBACK_ENABLE) == 0x00
    assert model.read_register(vti.REG_FEEDBACK_WORKING) == 0xFF
    assert candidate_counts(model, quads) == [1] * 8
    model.frame_clear()
    assert model.read_register(vti.REG_FEEDBACK_WORKING) == 0x00
    assert candidate_counts(model, quads) == [0] * 8


def test_each_select_follows_its_own_bit():
    quads = unmapped_quads()
    for select in range(vti.NUM_TABLES):
        for value in (1 << select, 0xFF ^ (1 << select)):
            model = vti.Vti()
            model.write_register(vti.REG_FEEDBACK_ENABLE, value)
            model.frame_clear()
            assert candidate_counts(model, quads) == [(value >> pt_sel) & 1 for pt_sel in range(vti.NUM_TABLES)]


def test_enable_does_not_change_translation_or_counters():
    quads = unmapped_quads()
    enabled = vti.Vti()
    disabled = vti.Vti()
    disabled.write_register(vti.REG_FEEDBACK_ENABLE, 0x00)
    disabled.frame_clear()
    enabled.frame_clear()
    for quad in quads:
        on = enabled.translate(quad)
        off = disabled.translate(quad)
        assert (on.fo_data, on.hits, on.reads) == (off.fo_data, off.hits, off.reads)
    assert enabled.counters == disabled.counters


def test_mip_condition_still_needed():
    tables = vti.PageTables()
    quad = vti.same_page_quad(0x12_3456, 0x06_5432, 0x20, 4)
    mip, keys = vti.quad_keys(quad, tables.last_mip)
    tables.set_entry(keys[0], vti.Entry(0x10, 0x20, mip, 0x01))
    assert vti.Vti(tables).translate(quad).candidates == []


def test_core_reset_restores_all_ones():
    model = vti.Vti()
    model.write_register(vti.REG_FEEDBACK_ENABLE, 0x00)
    model.frame_clear()
    model.write_register(vti.REG_FEEDBACK_ENABLE, 0x3C)
    model.core_reset()
    assert model.read_register(vti.REG_FEEDBACK_ENABLE) == 0xFF
    assert model.read_register(vti.REG_FEEDBACK_WORKING) == 0xFF
    assert model.frame_number == 0
