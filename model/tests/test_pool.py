import unittest

from model.llr_model.pool import CreditPool


class PoolTest(unittest.TestCase):
    def test_round_robin_from_last_granted(self):
        pool = CreditPool(port_count=4, vc_count=1)
        pool.step(requests=[(0, 0), (2, 0), (3, 0)])
        order = [pool.step()[0] for _ in range(3)]
        self.assertEqual(order, [[(0, 0)], [(2, 0)], [(3, 0)]])
        self.assertEqual(pool.free, [29])

    def test_loan_limit_and_empty_pool(self):
        pool = CreditPool(port_count=2, vc_count=1, pool_credits=1, loan_limit=1)
        pool.step(requests=[(0, 0)])
        self.assertEqual(pool.step(requests=[(0, 0)])[0], [(0, 0)])
        self.assertEqual(pool.step()[0], [])
        self.assertEqual(pool.free, [0])

    def test_returns_repay_loans_first(self):
        pool = CreditPool(port_count=2, vc_count=2)
        pool.step(requests=[(1, 0)])
        pool.step()
        grants, tile_returns = pool.step(returns=[(1, 0), (0, 0), (1, 1), (1, 9)])
        self.assertEqual(tile_returns, [(0, 0), (1, 1)])
        self.assertEqual((pool.free[0], pool.loans[1][0]), (32, 0))

    def test_repaid_credit_lends_next_cycle(self):
        pool = CreditPool(port_count=2, vc_count=1, pool_credits=1)
        pool.step(requests=[(0, 0)])
        pool.step(requests=[(1, 0)])
        grants, _ = pool.step(returns=[(0, 0)])
        self.assertEqual((grants, pool.free), ([], [1]))
        self.assertEqual(pool.step()[0], [(1, 0)])


if __name__ == "__main__":
    unittest.main()
