"""The bench's eight-error codewords whose locator reaches degree 8 before the key equation's last step."""
import importlib.util
import pathlib

from efec import bch, layout
from efec.gf import GF11

ROOT = pathlib.Path(__file__).resolve().parents[2]
SPEC = importlib.util.spec_from_file_location("gen_locator_cases", ROOT / "scripts" / "gen_locator_cases.py")
generator = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(generator)


def committed_cases():
    text = (ROOT / "tb" / "locator_cases.svh").read_text()
    body = text[text.index("'{") + 2:text.rindex("}")]
    return [[int(v) for v in row.strip(" '{},\n").split(",")] for row in body.split("}") if row.strip(" ,\n")]


def test_committed_file_is_the_generators_output():
    assert (ROOT / "tb" / "locator_cases.svh").read_text() == generator.render(*generator.search())


def test_each_case_reaches_degree_eight_early_and_decodes():
    cases = committed_cases()
    assert len(cases) == generator.CASES
    for offsets in cases:
        exponents = [layout.INNER_LENGTH - 1 - o for o in offsets]
        syndrome = generator.syndromes(exponents)
        sigma, length, top_products = generator.solve(syndrome)
        assert any(iteration < 8 for iteration, _ in top_products)
        assert generator.wanted(top_products)
        assert length == 8
        status, roots = bch.decode_syndromes(syndrome)
        assert status == bch.CORRECTED and sorted(roots) == sorted(exponents)


def test_solver_matches_the_reference_decoder_on_random_patterns():
    import random
    rng = random.Random(5)
    for _ in range(200):
        count = rng.randint(1, 8)
        exponents = rng.sample(range(layout.INNER_LENGTH), count)
        syndrome = generator.syndromes(exponents)
        sigma, length, _ = generator.solve(syndrome)
        reference, reference_length = bch.berlekamp_massey(syndrome, GF11)
        scale = sigma[0]
        assert scale != 0 and length == reference_length
        normalized = [GF11.div(c, scale) for c in sigma[:len(reference)]]
        assert normalized == reference and not any(sigma[len(reference):])
