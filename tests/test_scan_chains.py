import pathlib
import subprocess
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CHAINS = REPOSITORY / "scripts" / "scan_shift" / "chains.py"


def netlist(spare_enable="spare_g00_lo", loose_flop=False):
    cells = []
    for chain in range(8):
        cells.append(f" SDFHx1_ASAP7_75t_R flop_{chain} (.CLK(clk), .D(data_{chain}), .SE(scan_en), "
                     f".SI(scan_in[{chain}]), .QN(link_{chain}));")
        cells.append(f" AND2x2_ASAP7_75t_R scan_out_gate_{chain} (.A(link_{chain}), .B(scan_en), "
                     f".Y(scan_out[{chain}]));")
    cells.append(" TIELOx1_ASAP7_75t_L spare_g00_tielo (.L(spare_g00_lo));")
    cells.append(f" SDFHx1_ASAP7_75t_R spare_g00_flop0 (.CLK(clk), .D(spare_g00_lo), .SE({spare_enable}), "
                 ".SI(spare_g00_lo));")
    if loose_flop:
        cells.append(" SDFHx1_ASAP7_75t_R loose_q (.CLK(clk), .D(data_0), .SE(scan_en), .SI(data_1));")
    return "module dsce (clk, scan_en, scan_in, scan_out);\n" + "\n".join(cells) + "\nendmodule\n"


def run(tmp_path, text):
    path = tmp_path / "dsce.v"
    path.write_text(text)
    return subprocess.run([sys.executable, str(CHAINS), str(path), "--json", str(tmp_path / "chains.json"),
                           "--plusargs", str(tmp_path / "chains.f")], capture_output=True, text=True)


def test_tied_spare_flop_stays_outside_the_chains(tmp_path):
    result = run(tmp_path, netlist())
    assert result.returncode == 0, result.stdout
    assert "1 of them spares outside the chains, traced" in result.stdout


def test_spare_flop_with_a_live_scan_enable_fails(tmp_path):
    result = run(tmp_path, netlist(spare_enable="scan_en"))
    assert result.returncode == 1
    assert "FAIL: 1 scan flops are on no chain, such as spare_g00_flop0" in result.stdout


def test_other_flop_off_the_chains_fails(tmp_path):
    result = run(tmp_path, netlist(loose_flop=True))
    assert result.returncode == 1
    assert "FAIL: 1 scan flops are on no chain, such as loose_q" in result.stdout
