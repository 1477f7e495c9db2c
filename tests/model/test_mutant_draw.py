"""The planted-fault draw skips lines that cannot anchor a fault."""

import importlib.util
import pathlib

TOOL = pathlib.Path(__file__).resolve().parents[2] / "tools" / "mutants.py"


def load_tool():
    spec = importlib.util.spec_from_file_location("mutants", TOOL)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_repeated_line_never_drawn(tmp_path):
    mutants = load_tool()
    source = tmp_path / "twice.v"
    source.write_text(
        "always @(posedge clk)\n"
        "    if (start)\n"
        "        busy <= 1'b0;\n"
        "    else if (stop && ready)\n"
        "        busy <= 1'b0;\n"
    )
    anchors = {anchor for anchor, _, _ in mutants.candidates(str(source), set())}
    assert "busy <= 1'b0;" not in anchors
    assert "else if (stop && ready)" in anchors


def test_remove_leaves_bare_statement():
    mutants = load_tool()
    text = "    if (rst) begin\n        ready <= 1'b0;   // idle\n        count <= 4'd0;\n"
    row = {"id": "M99", "file": "unit.v", "anchor": "ready <= 1'b0;   // idle", "match": 0,
           "operator": "remove"}
    changed, line = mutants.mutate_text(text, row)
    assert changed.split("\n")[1] == "        ;   // idle"
    assert line == ";   // idle"
    assert changed.split("\n")[2] == "        count <= 4'd0;"


def test_remove_never_drawn(tmp_path):
    mutants = load_tool()
    source = tmp_path / "unit.v"
    source.write_text("always @(posedge clk)\n    ready <= start;\n")
    assert all(operator != "remove" for _, _, operator in mutants.candidates(str(source), set()))
