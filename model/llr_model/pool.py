from dataclasses import dataclass, field

PORT_COUNT = 8
POOL_CREDITS = 32
LOAN_LIMIT = 16


@dataclass
class CreditPool:
    port_count: int = PORT_COUNT
    vc_count: int = 8
    pool_credits: int = POOL_CREDITS
    loan_limit: int = LOAN_LIMIT
    free: list = field(default=None)
    loans: list = field(default=None)
    requested: list = field(default=None)
    last: list = field(default=None)

    def __post_init__(self):
        self.free = [self.pool_credits] * self.vc_count
        self.loans = [[0] * self.vc_count for _ in range(self.port_count)]
        self.requested = [[False] * self.vc_count for _ in range(self.port_count)]
        self.last = [self.port_count - 1] * self.vc_count

    def step(self, requests=(), returns=()):
        free_start = list(self.free)
        loans_start = [list(row) for row in self.loans]
        grants = []
        tile_returns = []

        # grants
        for vc in range(self.vc_count):
            if free_start[vc] == 0:
                continue
            for offset in range(1, self.port_count + 1):
                port = (self.last[vc] + offset) % self.port_count
                if self.requested[port][vc] and loans_start[port][vc] < self.loan_limit:
                    self.free[vc] -= 1
                    self.loans[port][vc] += 1
                    self.requested[port][vc] = False
                    self.last[vc] = port
                    grants.append((port, vc))
                    break

        # returns
        for port, vc in returns:
            if vc >= self.vc_count:
                continue
            if loans_start[port][vc] > 0:
                self.loans[port][vc] -= 1
                self.free[vc] += 1
            else:
                tile_returns.append((port, vc))

        # requests, seen from the next cycle on
        for port, vc in requests:
            self.requested[port][vc] = True
        return grants, tile_returns
